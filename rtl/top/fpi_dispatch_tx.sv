// Dispatch transmitter

module fpi_dispatch_tx #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat0_valid,
  input  logic [2:0]  beat0_tile,
  input  logic [63:0] beat0_data,
  input  logic        beat1_valid,
  input  logic [2:0]  beat1_tile,
  input  logic [63:0] beat1_data,
  input  logic        beat2_valid,
  input  logic [2:0]  beat2_tile,
  input  logic [44:0] beat2_data,
  output logic        disp_valid,
  output logic        disp_first,
  output logic [63:0] disp_data
);

  logic match0;
  logic match1;
  logic match2;

  // At most one of the three beats is for this tile in any cycle
  assign match0 = beat0_valid & (beat0_tile == 3'(TILE));
  assign match1 = beat1_valid & (beat1_tile == 3'(TILE));
  assign match2 = beat2_valid & (beat2_tile == 3'(TILE));

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= 1'b0;
      disp_first <= 1'b0;
      disp_data <= '0;
    end else begin
      disp_valid <= match0 | match1 | match2;
      disp_first <= match0;
      disp_data <= ({64{match0}} & beat0_data) | ({64{match1}} & beat1_data) | ({64{match2}} & {19'd0, beat2_data});
    end
  end

endmodule
