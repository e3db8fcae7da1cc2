// Two-stage squarer

module fpi_tile_squarer
  import fpi_pkg::*;
(
  input  logic                    clk,
  input  logic [COORD_BITS-1:0]   value,
  output logic [2*COORD_BITS-1:0] square_terms,
  output logic [2*COORD_BITS-1:0] cross_term
);

  localparam int HALF = COORD_BITS / 2;

  logic [COORD_BITS-1:0] high;
  logic [COORD_BITS-1:0] low;
  logic [COORD_BITS-1:0] high_product;
  logic [COORD_BITS-1:0] low_product;
  logic [COORD_BITS-2:0] high_square;
  logic [COORD_BITS-2:0] low_square;
  logic [COORD_BITS-1:0] cross_product;
  logic [1:0]            unused_square_bits;

  // split the value into halves
  assign high = {HALF'(0), value[COORD_BITS-1:HALF]};
  assign low = {HALF'(0), value[HALF-1:0]};

  // form the partial products
  assign high_product = high * high;
  assign low_product = low * low;

  // Bit 1 of a square is always zero, so it is not stored.
  assign unused_square_bits = {high_product[1], low_product[1]};

  always_ff @(posedge clk) begin
    high_square <= {high_product[COORD_BITS-1:2], high_product[0]};
    low_square <= {low_product[COORD_BITS-1:2], low_product[0]};
    cross_product <= high * low;
  end

  // The square is the sum of both terms. The two squares do not overlap, so they are joined.
  assign square_terms = {
    high_square[COORD_BITS-2:1],
    1'b0,
    high_square[0],
    low_square[COORD_BITS-2:1],
    1'b0,
    low_square[0]
  };
  assign cross_term = {(HALF - 1)'(0), cross_product, (HALF + 1)'(0)};

endmodule
