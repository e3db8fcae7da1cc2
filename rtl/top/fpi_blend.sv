// Blend

module fpi_blend (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         weights_valid,
  output logic         weights_release,
  input  logic [16:0]  weight0,
  input  logic [16:0]  weight1,
  input  logic [16:0]  weight2,
  input  logic [2:0]   neighbour_valid,
  input  logic [29:0]  neighbour_index,
  input  logic [15:0]  result_tag,
  input  logic         result_error,
  input  logic         room,
  output logic         reserve,
  output logic         read_valid,
  output logic [1:0]   read_slot,
  output logic [9:0]   read_index,
  input  logic [255:0] row0,
  input  logic [255:0] row1,
  input  logic [255:0] row2,
  output logic [3:0]   slice_select,
  output logic [63:0]  slice_data,
  output logic [15:0]  slice_tag,
  output logic         slice_error
);

  // Read the three rows on consecutive cycles, one result every four cycles at most
  logic       reading;
  logic [1:0] read_step;
  logic       start;

  assign start = weights_valid & room & ~reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_step <= 2'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_step <= 2'd1;
    end else if (reading) begin
      reading <= read_step != 2'd3;
      read_step <= read_step + 2'd1;
    end
  end

  // The step counter rests at zero, so it also names the slot of the starting read.
  assign read_slot = read_step;

  always_comb begin
    case (read_step)
      2'd0: read_valid = start & neighbour_valid[0];
      2'd1: read_valid = neighbour_valid[1];
      2'd2: read_valid = neighbour_valid[2];
      default: read_valid = 1'b0;
    endcase
  end

  always_comb begin
    case (read_step)
      2'd1: read_index = neighbour_index[19:10];
      2'd2: read_index = neighbour_index[29:20];
      default: read_index = neighbour_index[9:0];
    endcase
  end
  assign weights_release = reading & (read_step == 2'd2);
  assign reserve = start;

  // Take over the weights when the last read leaves
  logic weights_clk;
  logic [16:0] bank_weight0;
  logic [16:0] bank_weight1;
  logic [16:0] bank_weight2;
  logic [2:0]  bank_valid;
  logic [15:0] bank_tag;
  logic        bank_error;

  fpi_clock_gate u_weights_gate (
    .clk        (clk),
    .enable     (weights_release),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    bank_weight0 <= weight0;
    bank_weight1 <= weight1;
    bank_weight2 <= weight2;
    bank_valid <= neighbour_valid;
    bank_tag <= result_tag;
    bank_error <= result_error | ~neighbour_valid[0];
  end

  // Pass one-hot slice tokens from bank to bank
  logic [3:0] token0;
  logic [3:0] token1;
  logic [3:0] token2;

  always_ff @(posedge clk) begin
    if (rst) begin
      token0 <= 4'd0;
      token1 <= 4'd0;
      token2 <= 4'd0;
    end else begin
      token0 <= {token0[2:0], weights_release};
      token1 <= token0;
      token2 <= token1;
    end
  end

  // Hold the later banks' weights while the next result starts in bank 0
  logic later1_open;
  logic later1_clk;
  logic later2_open;
  logic later2_clk;
  logic [16:0] late_weight1;
  logic        late_valid1;
  logic [16:0] late_weight2;
  logic        late_valid2;

  assign later1_open = token0[0];
  assign later2_open = token1[0];

  fpi_clock_gate u_later1_gate (
    .clk        (clk),
    .enable     (later1_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (later1_clk)
  );

  fpi_clock_gate u_later2_gate (
    .clk        (clk),
    .enable     (later2_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (later2_clk)
  );

  always_ff @(posedge later1_clk) begin
    late_weight1 <= bank_weight1;
    late_valid1 <= bank_valid[1];
  end

  always_ff @(posedge later2_clk) begin
    late_weight2 <= bank_weight2;
    late_valid2 <= bank_valid[2];
  end

  // Multiply and add in three banks of eight channels. The weights sum to 2^16 and none is negative, so every
  // partial sum stays within 24 signed bits and the rounded result within [-128, 127] without a clamp.
  logic [3:0] select0_next;
  logic [3:0] select1_next;
  logic [3:0] select2_next;
  logic signed [17:0] signed_weight0;
  logic signed [17:0] signed_weight1;
  logic signed [17:0] signed_weight2;
  logic sum0_clk;
  logic sum1_clk;

  // Fold each bank's valid bit into its slice tokens a cycle ahead, zero for an empty entry
  assign select0_next = {token0[2:0], weights_release} & {4{weights_release ? neighbour_valid[0] : bank_valid[0]}};
  assign select1_next = token0 & {4{token0[0] ? bank_valid[1] : late_valid1}};
  assign select2_next = token1 & {4{token1[0] ? bank_valid[2] : late_valid2}};

  assign signed_weight0 = signed'({1'b0, bank_weight0});
  assign signed_weight1 = signed'({1'b0, late_weight1});
  assign signed_weight2 = signed'({1'b0, late_weight2});

  fpi_clock_gate u_sum0_gate (
    .clk        (clk),
    .enable     (|token0),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (sum0_clk)
  );

  fpi_clock_gate u_sum1_gate (
    .clk        (clk),
    .enable     (|token1),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (sum1_clk)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic [3:0]         select0;
    logic [3:0]         select1;
    logic [3:0]         select2;
    logic [7:0]         byte0;
    logic [7:0]         byte1;
    logic [7:0]         byte2;
    logic signed [7:0]  value0;
    logic signed [7:0]  value1;
    logic signed [7:0]  value2;
    logic signed [23:0] partial0;
    logic signed [23:0] partial1;
    logic signed [23:0] sum0;
    logic signed [23:0] sum1;

    // Keep a copy of the selects in each channel, so that no select register drives a whole bank of
    // multipliers before their partial products can start
    always_ff @(posedge clk) begin
      if (rst) begin
        select0 <= 4'd0;
        select1 <= 4'd0;
        select2 <= 4'd0;
      end else begin
        select0 <= select0_next;
        select1 <= select1_next;
        select2 <= select2_next;
      end
    end

    // Pick the channel's byte of each neighbour's row
    always_comb begin
      byte0 = 8'd0;
      byte1 = 8'd0;
      byte2 = 8'd0;
      for (int slice = 0; slice < 4; slice++) begin
        byte0 = byte0 | ({8{select0[slice]}} & row0[64*slice + 8*channel +: 8]);
        byte1 = byte1 | ({8{select1[slice]}} & row1[64*slice + 8*channel +: 8]);
        byte2 = byte2 | ({8{select2[slice]}} & row2[64*slice + 8*channel +: 8]);
      end
    end

    select_copies : assert property (@(posedge clk) disable iff (rst || scan_en)
      select0 == (token0 & {4{bank_valid[0]}}) && select1 == (token1 & {4{late_valid1}}) && select2 == (token2 & {4{late_valid2}}));

    assign value0 = signed'(byte0);
    assign value1 = signed'(byte1);
    assign value2 = signed'(byte2);

    // Add half of the last place ahead, so that the final shift rounds to nearest
    assign partial0 = signed_weight0 * value0 + 24'sd32768;
    assign partial1 = sum0 + signed_weight1 * value1;

    always_ff @(posedge sum0_clk) begin
      sum0 <= partial0;
    end

    always_ff @(posedge sum1_clk) begin
      sum1 <= partial1;
    end

    assign slice_data[8*channel +: 8] = 8'((sum1 + signed_weight2 * value2) >>> 16);
  end

  assign slice_select = token2;
  assign slice_tag = bank_tag;
  assign slice_error = bank_error;

endmodule
