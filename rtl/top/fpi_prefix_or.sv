// OR of all lower bits

module fpi_prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below
);

  // Build the prefix as a tree, so that the depth grows with the logarithm of
  // the width
  always_comb begin
    below = bits << 1;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      below = below | (below << span);
    end
  end

endmodule
