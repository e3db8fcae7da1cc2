// OR of all lower bits

module fpi_prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below
);

  localparam int GROUP = 4;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       groups_below;
  logic [GROUPS*GROUP-1:0] prefix;

  assign padded = (GROUPS*GROUP)'(bits);

  // Build the prefix in two levels, within groups of four and across the groups. Synthesis turned a single
  // doubling tree into one chain as long as the width, and the groups keep its depth near the logarithm.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |padded[GROUP*group +: GROUP];
    end

    groups_below = group_any << 1;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      groups_below = groups_below | (groups_below << span);
    end

    for (int position = 0; position < GROUPS*GROUP; position++) begin
      prefix[position] = groups_below[position / GROUP];
      for (int lower = GROUP * (position / GROUP); lower < position; lower++) begin
        prefix[position] = prefix[position] | padded[lower];
      end
    end
  end

  assign below = prefix[WIDTH-1:0];

endmodule
