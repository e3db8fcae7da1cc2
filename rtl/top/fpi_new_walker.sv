// Walker for new queries

module fpi_new_walker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [4:0]        start_entry,
  input  logic [35:0]       start_coords,
  input  logic [63:1][1:0]  node_axis,
  input  logic [63:1][11:0] node_split,
  input  logic [63:0]       descriptor_valid,
  input  logic [63:0][2:0]  descriptor_tile,
  input  logic [63:0][5:0]  descriptor_root,
  output logic              result_valid,
  output logic [4:0]        result_entry,
  output logic              result_dispatch,
  output logic [2:0]        result_tile,
  output logic [5:0]        result_root,
  output logic [2:0]        result_depth,
  output logic [5:0]        result_path
);

  logic [7:1]  upper_leaf;
  logic [7:1]  upper_right;
  logic        upper_done;
  logic [2:0]  upper_depth;
  logic [5:0]  upper_path;
  logic        lower_valid;
  logic [4:0]  lower_entry;
  logic [35:0] lower_coords;
  logic        lower_done;
  logic [2:0]  lower_depth;
  logic [5:0]  lower_path;
  logic        leaf_done;
  logic [2:0]  leaf_depth;
  logic [5:0]  leaf_path;
  logic        final_done;
  logic [2:0]  final_depth;
  logic [5:0]  final_path;
  logic [3:0][1:0]  deep_axis;
  logic [3:0][11:0] deep_split;
  logic [3:0]       deep_leaf;
  logic [3:0]       deep_right;
  logic [3:0]       final_leaf;
  logic [3:0]       final_right;
  logic        lower_clk;
  logic        leaf_clk;

  // Descend depths 0 to 2 from the root
  fpi_node_tests #(.NODES(7)) u_upper_tests (
    .coords(start_coords),
    .axis  (node_axis[7:1]),
    .split (node_split[7:1]),
    .leaf  (upper_leaf),
    .right (upper_right)
  );

  fpi_walk_upper u_upper (
    .start_depth(3'd0),
    .start_path (6'd0),
    .leaf       (upper_leaf),
    .right      (upper_right),
    .done       (upper_done),
    .depth      (upper_depth),
    .path       (upper_path)
  );

  fpi_clock_gate u_lower_gate (
    .clk        (clk),
    .enable     (start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= start;
    end
  end

  always_ff @(posedge lower_clk) begin
    lower_entry <= start_entry;
    lower_coords <= start_coords;
    lower_done <= upper_done;
    lower_depth <= upper_depth;
    lower_path <= upper_path;
  end

  // Descend depths 3 and 4, and test the four depth-5 nodes that the path's depth-3 node leaves possible
  always_comb begin
    for (int branch = 0; branch < 4; branch++) begin
      deep_axis[branch] = node_axis[{1'b1, lower_path[5:3], 2'(branch)}];
      deep_split[branch] = node_split[{1'b1, lower_path[5:3], 2'(branch)}];
    end
  end

  fpi_node_tests #(.NODES(4)) u_deep_tests (
    .coords(lower_coords),
    .axis  (deep_axis),
    .split (deep_split),
    .leaf  (deep_leaf),
    .right (deep_right)
  );

  fpi_walk_lower u_lower (
    .start_done (lower_done),
    .start_depth(lower_depth),
    .start_path (lower_path),
    .coords     (lower_coords),
    .node_axis  (node_axis[31:8]),
    .node_split (node_split[31:8]),
    .done       (leaf_done),
    .depth      (leaf_depth),
    .path       (leaf_path)
  );

  fpi_clock_gate u_leaf_gate (
    .clk        (clk),
    .enable     (lower_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (leaf_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lower_valid;
    end
  end

  always_ff @(posedge leaf_clk) begin
    result_entry <= lower_entry;
    final_done <= leaf_done;
    final_depth <= leaf_depth;
    final_path <= leaf_path;
    final_leaf <= deep_leaf;
    final_right <= deep_right;
  end

  // Descend depth 5 and look up the leaf's descriptor
  fpi_walk_leaf u_leaf (
    .start_done      (final_done),
    .start_depth     (final_depth),
    .start_path      (final_path),
    .candidate_leaf  (final_leaf),
    .candidate_right (final_right),
    .descriptor_valid(descriptor_valid),
    .descriptor_tile (descriptor_tile),
    .descriptor_root (descriptor_root),
    .depth           (result_depth),
    .path            (result_path),
    .valid           (result_dispatch),
    .tile            (result_tile),
    .root            (result_root)
  );

endmodule
