// Split node test

module fpi_node_test (
  input  logic [35:0] coords,
  input  logic [1:0]  axis,
  input  logic [11:0] split,
  output logic        leaf,
  output logic        right
);

  logic [11:0] value;

  // Pick the coordinate on the node's axis
  always_comb begin
    case (axis)
      2'd1: value = coords[23:12];
      2'd2: value = coords[35:24];
      default: value = coords[11:0];
    endcase
  end

  assign leaf = (axis == fpi_pkg::AXIS_LEAF);
  assign right = (value >= split);

endmodule
