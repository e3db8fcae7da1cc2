// Search tile distance lane

module fpi_tile_distance_lane
  import fpi_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [3:0]              stage_enable,
  input  logic                    slot_used,
  input  logic [SLOT_BITS-1:0]    slot,
  input  logic [3*COORD_BITS-1:0] query,
  output logic [ENTRY_BITS-1:0]   candidate
);

  localparam int SQUARE_BITS = 2 * COORD_BITS;

  logic [3:0]                  stage_clk;
  logic [2:0][COORD_BITS-1:0]  offset;
  logic [2:0][SQUARE_BITS-1:0] square;
  logic [2:0][SQUARE_BITS-1:0] square_q;
  logic [INDEX_BITS-1:0]       offset_index;
  logic [INDEX_BITS-1:0]       partial_index;
  logic [INDEX_BITS-1:0]       square_index;
  logic                        offset_used;
  logic                        partial_used;
  logic                        square_used;
  logic [DIST_BITS-1:0]        distance;

  for (genvar s = 0; s < 4; s++) begin : g_gate
    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // stage 1: absolute differences
  always_ff @(posedge stage_clk[0]) begin
    for (int a = 0; a < 3; a++) begin
      if (slot[a*COORD_BITS +: COORD_BITS] > query[a*COORD_BITS +: COORD_BITS]) begin
        offset[a] <= slot[a*COORD_BITS +: COORD_BITS] - query[a*COORD_BITS +: COORD_BITS];
      end else begin
        offset[a] <= query[a*COORD_BITS +: COORD_BITS] - slot[a*COORD_BITS +: COORD_BITS];
      end
    end
    offset_index <= slot[3*COORD_BITS +: INDEX_BITS];
    offset_used <= slot_used;
  end

  // stages 2 and 3: squares
  for (genvar a = 0; a < 3; a++) begin : g_square
    fpi_tile_squarer u_squarer (
      .clk   (stage_clk[1]),
      .value (offset[a]),
      .square(square[a])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    partial_index <= offset_index;
    partial_used <= offset_used;
  end

  always_ff @(posedge stage_clk[2]) begin
    square_q <= square;
    square_index <= partial_index;
    square_used <= partial_used;
  end

  // stage 4: three-term sum, with an unused slot as the empty entry
  assign distance = DIST_BITS'(square_q[0]) + DIST_BITS'(square_q[1]) + DIST_BITS'(square_q[2]);

  always_ff @(posedge stage_clk[3]) begin
    if (square_used) begin
      candidate <= {distance, square_index};
    end else begin
      candidate <= EMPTY_ENTRY;
    end
  end

endmodule
