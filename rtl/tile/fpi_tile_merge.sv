// Search tile best-three merge

module fpi_tile_merge
  import fpi_pkg::*;
#(
  parameter int CONTEXT_BITS = 3
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // lane results
  input  logic                        candidate_valid,
  input  logic [CONTEXT_BITS-1:0]     candidate_context,
  input  logic [SLOTS*ENTRY_BITS-1:0] candidates,

  // best list of the context
  output logic [CONTEXT_BITS-1:0]     read_context,
  input  logic [3*ENTRY_BITS-1:0]     read_best,

  // write-back
  output logic                        write_valid,
  output logic [CONTEXT_BITS-1:0]     write_context,
  output logic [3*ENTRY_BITS-1:0]     write_best
);

  // The old three come first, so that they win ties against the row's points.
  localparam int ENTRIES = 3 + SLOTS;

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_q;
  logic                               ahead [ENTRIES][ENTRIES];
  logic                               ahead_q [ENTRIES][ENTRIES];
  logic [2:0]                         rank [ENTRIES];
  logic                               merge_clk;

  assign read_context = candidate_context;
  assign entry = {candidates, read_best};

  // compare every pair, ties to the lower position
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          ahead[i][j] = !(entry[j] < entry[i]);
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  fpi_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (candidate_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= candidate_valid;
    end
  end

  always_ff @(posedge merge_clk) begin
    write_context <= candidate_context;
    entry_q <= entry;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        ahead_q[i][j] <= ahead[i][j];
      end
    end
  end

  // rank each entry by the number of entries ahead of it
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + 3'(ahead_q[j][i]);
        end else if (j > i) begin
          rank[i] = rank[i] + 3'(!ahead_q[i][j]);
        end
      end
    end
  end

  // keep the three nearest
  always_comb begin
    write_best = '0;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (rank[i] == 3'(k)) begin
          write_best[k*ENTRY_BITS +: ENTRY_BITS] = write_best[k*ENTRY_BITS +: ENTRY_BITS] | entry_q[i];
        end
      end
    end
  end

endmodule
