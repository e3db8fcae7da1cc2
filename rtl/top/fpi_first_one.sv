// Lowest set bit

module fpi_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  fpi_prefix_or #(.WIDTH(WIDTH)) u_prefix (
    .bits (bits),
    .below(below)
  );

  assign first = bits & ~below;

endmodule
