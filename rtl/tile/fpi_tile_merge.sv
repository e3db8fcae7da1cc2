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

  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];
  logic                  slot_before [SLOTS][SLOTS];
  logic [2:0]            slot_rank [SLOTS];
  logic [ENTRY_BITS-1:0] row_best [3];
  logic [ENTRY_BITS-1:0] new_best [3];
  logic [ENTRY_BITS-1:0] old_best [3];
  logic                  new_first [3][3];
  logic [2:0]            old_position [3];
  logic [2:0]            new_position [3];
  logic                  merge_clk;

  assign read_context = candidate_context;

  // stage 1: order the row's five candidates, ties to the lower slot
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign slot_entry[k] = candidates[k*ENTRY_BITS +: ENTRY_BITS];
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          slot_before[i][j] = !(slot_entry[j] < slot_entry[i]);
        end else if (i > j) begin
          slot_before[i][j] = slot_entry[i] < slot_entry[j];
        end else begin
          slot_before[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_rank[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        slot_rank[i] = slot_rank[i] + 3'(slot_before[j][i]);
      end
    end
  end

  // keep the row's three nearest
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_best[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_rank[i] == 3'(k)) begin
          row_best[k] = row_best[k] | slot_entry[i];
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
    for (int k = 0; k < 3; k++) begin
      new_best[k] <= row_best[k];
      old_best[k] <= read_best[k*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  // stage 2: merge two sorted lists of three, ties to the old list
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (i + j <= 2) begin
          new_first[i][j] = new_best[j] < old_best[i];
        end else begin
          new_first[i][j] = 1'b0;
        end
      end
    end
  end

  // Only pairs with i + j <= 2 are compared, which is exact for every position below 3.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      old_position[i] = 3'(i);
      new_position[i] = 3'(i);
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (i + j <= 2) begin
          old_position[i] = old_position[i] + 3'(new_first[i][j]);
          new_position[j] = new_position[j] + 3'(!new_first[i][j]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      write_best[k*ENTRY_BITS +: ENTRY_BITS] = '0;
      for (int i = 0; i < 3; i++) begin
        if (old_position[i] == 3'(k)) begin
          write_best[k*ENTRY_BITS +: ENTRY_BITS] = write_best[k*ENTRY_BITS +: ENTRY_BITS] | old_best[i];
        end
        if (new_position[i] == 3'(k)) begin
          write_best[k*ENTRY_BITS +: ENTRY_BITS] = write_best[k*ENTRY_BITS +: ENTRY_BITS] | new_best[i];
        end
      end
    end
  end

endmodule
