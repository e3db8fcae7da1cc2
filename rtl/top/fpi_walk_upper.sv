// Upper-tree descent, depths 0 to 2

module fpi_walk_upper (
  input  logic [2:0]       start_depth,
  input  logic [5:0]       start_path,
  input  logic [7:1]       leaf,
  input  logic [7:1]       right,
  output logic             done,
  output logic [2:0]       depth,
  output logic [5:0]       path
);

  // Follow the path through the tests of the seven nodes
  always_comb begin
    done = 1'b0;
    depth = start_depth;
    path = start_path;

    // Root
    if (start_depth == 3'd0) begin
      if (leaf[1]) begin
        done = 1'b1;
      end else begin
        path[5] = right[1];
      end
    end

    // Depth 1
    if (!done && start_depth <= 3'd1) begin
      if (leaf[{2'b01, path[5]}]) begin
        done = 1'b1;
        depth = 3'd1;
      end else begin
        path[4] = right[{2'b01, path[5]}];
      end
    end

    // Depth 2
    if (!done && start_depth <= 3'd2) begin
      if (leaf[{1'b1, path[5:4]}]) begin
        done = 1'b1;
        depth = 3'd2;
      end else begin
        path[3] = right[{1'b1, path[5:4]}];
      end
    end

    // Continue at depth 3 unless the start lies deeper
    if (!done && start_depth < 3'd3) begin
      depth = 3'd3;
    end
  end

endmodule
