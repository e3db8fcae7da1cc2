// Lowest set bit

module fpi_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  // Form the OR of all lower bits as a prefix tree, so that the depth grows
  // with the logarithm of the width.
  always_comb begin
    below = bits << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign first = bits & ~below;

endmodule
