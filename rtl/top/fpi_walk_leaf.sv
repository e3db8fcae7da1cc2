// Upper-tree descent at depth 5, and the leaf's descriptor

module fpi_walk_leaf (
  input  logic               start_done,
  input  logic [2:0]         start_depth,
  input  logic [5:0]         start_path,
  input  logic [3:0]         candidate_leaf,
  input  logic [3:0]         candidate_right,
  input  logic [63:0]        descriptor_valid,
  input  logic [63:0][2:0]   descriptor_tile,
  input  logic [63:0][5:0]   descriptor_root,
  output logic [2:0]         depth,
  output logic [5:0]         path,
  output logic               valid,
  output logic [2:0]         tile,
  output logic [5:0]         root
);

  logic       active;
  logic       leaf;
  logic       right;
  logic [1:0] pair_valid;
  logic [1:0][2:0] pair_tile;
  logic [1:0][5:0] pair_root;

  // Take the depth-5 node's test from the four made in the stage before, which the path's depth-3 node fixes
  assign leaf = candidate_leaf[start_path[2:1]];
  assign right = candidate_right[start_path[2:1]];
  assign active = ~start_done & (start_depth == 3'd5);

  always_comb begin
    depth = start_depth;
    path = start_path;
    if (active) begin
      if (leaf) begin
        depth = 3'd5;
      end else begin
        depth = 3'd6;
        path[0] = right;
      end
    end
  end

  // Read both descriptors that the last step can reach, and pick one by it;
  // the path is the slot number
  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      pair_valid[branch] = descriptor_valid[{start_path[5:1], branch[0]}];
      pair_tile[branch] = descriptor_tile[{start_path[5:1], branch[0]}];
      pair_root[branch] = descriptor_root[{start_path[5:1], branch[0]}];
    end
  end

  assign valid = pair_valid[path[0]];
  assign tile = pair_tile[path[0]];
  assign root = pair_root[path[0]];

endmodule
