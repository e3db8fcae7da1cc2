// Upper tree storage

module fpi_upper_tree (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write,
  input  logic [2:0]        beat,
  input  logic [255:0]      words,
  output logic [63:1][1:0]  node_axis,
  output logic [63:1][11:0] node_split,
  output logic [63:0]       descriptor_valid,
  output logic [63:0][2:0]  descriptor_tile,
  output logic [63:0][5:0]  descriptor_root
);

  logic [7:0] group_clk;
  logic       unused_word_bits;

  // One gate for each beat of 16 words. Reset keeps the tree, so the gates
  // take no reset term.
  for (genvar group = 0; group < 8; group++) begin : g_group
    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (write & (beat == 3'(group))),
      .reset      (1'b0),
      .test_enable(scan_en),
      .gated_clk  (group_clk[group])
    );
  end

  // Split nodes 1 to 63, words 1 to 63
  for (genvar node = 1; node < 64; node++) begin : g_node
    logic [1:0]  axis;
    logic [11:0] split;

    always_ff @(posedge group_clk[node / 16]) begin
      axis <= words[16 * (node % 16) +: 2];
      split <= words[16 * (node % 16) + 2 +: 12];
    end

    assign node_axis[node] = axis;
    assign node_split[node] = split;
  end

  // Leaf descriptors 0 to 63, words 64 to 127
  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic       valid;
    logic [2:0] tile;
    logic [5:0] root;

    always_ff @(posedge group_clk[4 + slot / 16]) begin
      valid <= words[16 * (slot % 16)];
      tile <= words[16 * (slot % 16) + 1 +: 3];
      root <= words[16 * (slot % 16) + 4 +: 6];
    end

    assign descriptor_valid[slot] = valid;
    assign descriptor_tile[slot] = tile;
    assign descriptor_root[slot] = root;
  end

  // The top two bits of every word are reserved
  always_comb begin
    unused_word_bits = 1'b0;
    for (int word = 0; word < 16; word++) begin
      unused_word_bits = unused_word_bits | (|words[16 * word + 14 +: 2]);
    end
  end

endmodule
