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

  logic [3:0]                 stage_clk;
  logic [2:0][COORD_BITS-1:0] offset;
  logic [5:0][DIST_BITS-1:0]  term;
  logic [1:0][DIST_BITS-1:0]  first_sum;
  logic [1:0][DIST_BITS-1:0]  first_carry;
  logic [DIST_BITS-1:0]       second_sum;
  logic [DIST_BITS-1:0]       second_carry;
  logic [DIST_BITS-1:0]       final_sum;
  logic [DIST_BITS-1:0]       final_carry;
  logic [DIST_BITS-2:0]       saved_sum;
  logic [DIST_BITS-1:4]       saved_carry;
  logic [INDEX_BITS-1:0]      offset_index;
  logic [INDEX_BITS-1:0]      partial_index;
  logic [INDEX_BITS-1:0]      saved_index;
  logic                       offset_used;
  logic                       partial_used;
  logic                       saved_used;
  logic [4:0]                 unused_bits;

  function automatic logic [DIST_BITS-1:0] majority(
    input  logic [DIST_BITS-1:0]  a,
    input  logic [DIST_BITS-1:0]  b,
    input  logic [DIST_BITS-1:0]  c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_gate
    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // take the absolute differences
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

  // form the partial products of the squares
  for (genvar a = 0; a < 3; a++) begin : g_square
    logic [2*COORD_BITS-1:0] square_terms;
    logic [2*COORD_BITS-1:0] cross_term;

    fpi_tile_squarer u_squarer (
      .clk         (stage_clk[1]),
      .value       (offset[a]),
      .square_terms(square_terms),
      .cross_term  (cross_term)
    );

    assign term[2*a] = DIST_BITS'(square_terms);
    assign term[2*a+1] = DIST_BITS'(cross_term);
  end

  always_ff @(posedge stage_clk[1]) begin
    partial_index <= offset_index;
    partial_used <= offset_used;
  end

  // Reduce the six terms to a sum and a carry word. Bit 25 of the sum word and bits 3 to 0 of the carry word
  // are always zero, so they are not stored.
  for (genvar g = 0; g < 2; g++) begin : g_first
    assign first_sum[g] = term[3*g] ^ term[3*g+1] ^ term[3*g+2];
    assign first_carry[g] = majority(term[3*g], term[3*g+1], term[3*g+2]) << 1;
  end

  assign second_sum = first_sum[0] ^ first_carry[0] ^ first_sum[1];
  assign second_carry = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
  assign final_sum = second_sum ^ second_carry ^ first_carry[1];
  assign final_carry = majority(second_sum, second_carry, first_carry[1]) << 1;

  assign unused_bits = {final_sum[DIST_BITS-1], final_carry[3:0]};

  always_ff @(posedge stage_clk[2]) begin
    saved_sum <= final_sum[DIST_BITS-2:0];
    saved_carry <= final_carry[DIST_BITS-1:4];
    saved_index <= partial_index;
    saved_used <= partial_used;
  end

  // add the distance, with an unused slot as the empty entry
  always_ff @(posedge stage_clk[3]) begin
    if (saved_used) begin
      candidate <= {{1'b0, saved_sum} + {saved_carry, 4'b0000}, saved_index};
    end else begin
      candidate <= EMPTY_ENTRY;
    end
  end

endmodule
