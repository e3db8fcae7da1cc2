// Two-stage squarer

module fpi_tile_squarer
  import fpi_pkg::*;
(
  input  logic                    clk,
  input  logic [COORD_BITS-1:0]   value,
  output logic [2*COORD_BITS-1:0] square
);

  localparam int HALF = COORD_BITS / 2;

  logic [COORD_BITS-1:0] high;
  logic [COORD_BITS-1:0] low;
  logic [COORD_BITS-1:0] high_square;
  logic [COORD_BITS-1:0] low_square;
  logic [COORD_BITS-1:0] cross_product;

  // split the value into halves
  assign high = {HALF'(0), value[COORD_BITS-1:HALF]};
  assign low = {HALF'(0), value[HALF-1:0]};

  // partial products
  always_ff @(posedge clk) begin
    high_square <= high * high;
    low_square <= low * low;
    cross_product <= high * low;
  end

  // The two squares do not overlap, so they are joined and only the cross_product term is added.
  assign square = {high_square, low_square} + {(HALF - 1)'(0), cross_product, (HALF + 1)'(0)};

endmodule
