// Split node tests of one group of nodes

module fpi_node_tests #(
  parameter int NODES = 4
) (
  input  logic [35:0]            coords,
  input  logic [NODES-1:0][1:0]  axis,
  input  logic [NODES-1:0][11:0] split,
  output logic [NODES-1:0]       leaf,
  output logic [NODES-1:0]       right
);

  for (genvar node = 0; node < NODES; node++) begin : g_node
    fpi_node_test u_test (
      .coords(coords),
      .axis  (axis[node]),
      .split (split[node]),
      .leaf  (leaf[node]),
      .right (right[node])
    );
  end

endmodule
