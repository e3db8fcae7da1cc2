// Walker for resumed queries

module fpi_resume_walker (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [4:0]        start_entry,
  input  logic [35:0]       start_coords,
  input  logic [25:0]       start_third,
  input  logic [2:0]        start_depth,
  input  logic [5:0]        start_path,
  input  logic              start_error,
  input  logic [63:1][1:0]  node_axis,
  input  logic [63:1][11:0] node_split,
  input  logic [63:0]       descriptor_valid,
  input  logic [63:0][2:0]  descriptor_tile,
  input  logic [63:0][5:0]  descriptor_root,
  output logic              result_valid,
  output logic [4:0]        result_entry,
  output logic              result_complete,
  output logic              result_dispatch,
  output logic [2:0]        result_tile,
  output logic [5:0]        result_root,
  output logic [2:0]        result_depth,
  output logic [5:0]        result_path
);

  logic [5:0]       near_taken;
  logic [5:0][11:0] plane_distance;

  logic             square_valid;
  logic [4:0]       square_entry;
  logic [35:0]      square_coords;
  logic [25:0]      square_third;
  logic [5:0]       square_path;
  logic             square_error;
  logic [5:0]       square_near_taken;
  logic [5:0][11:0] square_distance;
  logic             square_clk;

  logic             product_valid;
  logic [4:0]       product_entry;
  logic [35:0]      product_coords;
  logic [25:0]      product_third;
  logic [5:0]       product_path;
  logic             product_error;
  logic [5:0]       product_near_taken;
  logic [5:0][11:0] product_high;
  logic [5:0][11:0] product_cross;
  logic [5:0][11:0] product_low;
  logic [5:0]       qualify;
  logic             product_clk;

  logic             choose_valid;
  logic [4:0]       choose_entry;
  logic [35:0]      choose_coords;
  logic [5:0]       choose_path;
  logic             choose_error;
  logic [5:0]       choose_qualify;
  logic [7:1]       upper_leaf;
  logic [7:1]       upper_right;
  logic [7:1]       choose_leaf;
  logic [7:1]       choose_right;
  logic             choose_clk;

  logic             far_found;
  logic [2:0]       far_depth;
  logic [5:0]       far_path;
  logic             upper_done;
  logic [2:0]       upper_depth;
  logic [5:0]       upper_path;

  logic             lower_valid;
  logic [4:0]       lower_entry;
  logic [35:0]      lower_coords;
  logic             lower_complete;
  logic             lower_done;
  logic [2:0]       lower_depth;
  logic [5:0]       lower_path;
  logic             lower_clk;

  logic             leaf_done;
  logic             final_done;
  logic [2:0]       final_depth;
  logic [5:0]       final_path;
  logic [3:0][1:0]  deep_axis;
  logic [3:0][11:0] deep_split;
  logic [3:0]       deep_leaf;
  logic [3:0]       deep_right;
  logic [3:0]       final_leaf;
  logic [3:0]       final_right;
  logic             descriptor_found;
  logic [2:0]       leaf_depth;
  logic [5:0]       leaf_path;
  logic             leaf_clk;

  // Test every ancestor of the leaf: did the query take its near child, and
  // how far is the query from its split plane
  for (genvar level = 0; level < 6; level++) begin : g_ancestor
    logic [5:0]  heap;
    logic [1:0]  axis;
    logic [11:0] split;
    logic [11:0] value;
    logic        right;

    assign heap = 6'(1 << level) | (start_path >> (6 - level));
    assign axis = node_axis[heap];
    assign split = node_split[heap];

    always_comb begin
      case (axis)
        2'd1: value = start_coords[23:12];
        2'd2: value = start_coords[35:24];
        default: value = start_coords[11:0];
      endcase
    end

    assign right = (value >= split);
    assign near_taken[level] = (3'(level) < start_depth) & (start_path[5 - level] == right);
    assign plane_distance[level] = right ? value - split : split - value;
  end

  fpi_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (start),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= start;
    end
  end

  always_ff @(posedge square_clk) begin
    square_entry <= start_entry;
    square_coords <= start_coords;
    square_third <= start_third;
    square_path <= start_path;
    square_error <= start_error;
    square_near_taken <= near_taken;
    square_distance <= plane_distance;
  end

  // Square each plane distance a = 64 h + l as three products of six bits
  fpi_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (square_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= square_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_entry <= square_entry;
    product_coords <= square_coords;
    product_third <= square_third;
    product_path <= square_path;
    product_error <= square_error;
    product_near_taken <= square_near_taken;
    for (int level = 0; level < 6; level++) begin
      product_high[level] <= square_distance[level][11:6] * square_distance[level][11:6];
      product_cross[level] <= square_distance[level][11:6] * square_distance[level][5:0];
      product_low[level] <= square_distance[level][5:0] * square_distance[level][5:0];
    end
  end

  // Prune each far child by the sign of the third-best distance less its bound, so that the bound's sum and
  // the compare share one carry chain
  for (genvar level = 0; level < 6; level++) begin : g_bound
    logic [26:0] margin;
    logic        unused_margin;

    assign margin = {1'b0, product_third} - {3'd0, product_high[level], 12'd0} - {8'd0, product_cross[level], 7'd0} - {15'd0, product_low[level]};
    assign qualify[level] = product_near_taken[level] & ~margin[26];
    assign unused_margin = |margin[25:0];
  end

  // Test the nodes of depths 0 to 2 ahead of the far child's descent
  fpi_node_tests #(.NODES(7)) u_upper_tests (
    .coords(product_coords),
    .axis  (node_axis[7:1]),
    .split (node_split[7:1]),
    .leaf  (upper_leaf),
    .right (upper_right)
  );

  fpi_clock_gate u_choose_gate (
    .clk        (clk),
    .enable     (product_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (choose_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= product_valid;
    end
  end

  always_ff @(posedge choose_clk) begin
    choose_entry <= product_entry;
    choose_coords <= product_coords;
    choose_path <= product_path;
    choose_error <= product_error;
    choose_qualify <= qualify;
    choose_leaf <= upper_leaf;
    choose_right <= upper_right;
  end

  // Take the deepest ancestor whose far child is not pruned, and start
  // below its far child
  always_comb begin
    far_found = 1'b0;
    far_depth = 3'd0;
    far_path = 6'd0;
    for (int level = 0; level < 6; level++) begin
      if (choose_qualify[level]) begin
        far_found = 1'b1;
        far_depth = 3'(level + 1);
        far_path = (choose_path & (6'b111111 << (6 - level))) | (~choose_path & (6'b100000 >> level));
      end
    end
  end

  fpi_walk_upper u_upper (
    .start_depth(far_depth),
    .start_path (far_path),
    .leaf       (choose_leaf),
    .right      (choose_right),
    .done       (upper_done),
    .depth      (upper_depth),
    .path       (upper_path)
  );

  fpi_clock_gate u_lower_gate (
    .clk        (clk),
    .enable     (choose_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (lower_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lower_valid <= 1'b0;
    end else begin
      lower_valid <= choose_valid;
    end
  end

  // A query with its error flag, or with no ancestor left, is complete
  always_ff @(posedge lower_clk) begin
    lower_entry <= choose_entry;
    lower_coords <= choose_coords;
    lower_complete <= choose_error | ~far_found;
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
    result_complete <= lower_complete;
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
    .valid           (descriptor_found),
    .tile            (result_tile),
    .root            (result_root)
  );

  assign result_dispatch = ~result_complete & descriptor_found;

endmodule
