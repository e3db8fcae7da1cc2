// Upper-tree descent, depths 3 and 4

module fpi_walk_lower (
  input  logic              start_done,
  input  logic [2:0]        start_depth,
  input  logic [5:0]        start_path,
  input  logic [35:0]       coords,
  input  logic [31:8][1:0]  node_axis,
  input  logic [31:8][11:0] node_split,
  output logic              done,
  output logic [2:0]        depth,
  output logic [5:0]        path
);

  logic [2:0][1:0]  candidate_axis;
  logic [2:0][11:0] candidate_split;
  logic [2:0]       leaf;
  logic [2:0]       right;
  logic [1:0]       leaf4;
  logic [1:0]       right4;

  // Fetch the three nodes that the path above depth 3 leaves possible
  always_comb begin
    candidate_axis[0] = node_axis[{2'b01, start_path[5:3]}];
    candidate_split[0] = node_split[{2'b01, start_path[5:3]}];
    for (int branch = 0; branch < 2; branch++) begin
      candidate_axis[1 + branch] = node_axis[{1'b1, start_path[5:3], branch[0]}];
      candidate_split[1 + branch] = node_split[{1'b1, start_path[5:3], branch[0]}];
    end
  end

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_candidate
    fpi_node_test u_test (
      .coords(coords),
      .axis  (candidate_axis[candidate]),
      .split (candidate_split[candidate]),
      .leaf  (leaf[candidate]),
      .right (right[candidate])
    );
  end

  assign leaf4 = leaf[2:1];
  assign right4 = right[2:1];

  always_comb begin
    done = start_done;
    depth = start_depth;
    path = start_path;

    // Depth 3
    if (!done && start_depth <= 3'd3) begin
      if (leaf[0]) begin
        done = 1'b1;
        depth = 3'd3;
      end else begin
        path[2] = right[0];
      end
    end

    // Depth 4
    if (!done && start_depth <= 3'd4) begin
      if (leaf4[path[2]]) begin
        done = 1'b1;
        depth = 3'd4;
      end else begin
        path[1] = right4[path[2]];
      end
    end

    // Continue at depth 5 unless the start lies deeper
    if (!done && start_depth < 3'd5) begin
      depth = 3'd5;
    end
  end

endmodule
