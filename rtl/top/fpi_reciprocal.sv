// Reciprocal divider pipeline

module fpi_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [15:0] in_normal,
  input  logic [4:0]  in_exponent,
  output logic [16:0] quotient,
  output logic [4:0]  exponent
);

  localparam int STAGES = 8;

  // Two restoring steps at once. The second step's trials from both outcomes of the first (4r - 3n
  // and 4r - n) are formed beside the first trial, so the stage holds one carry chain, not two. Every
  // trial lies within 2^16 of zero when its outcome is the one taken, so 17 bits give its sign.
  function automatic logic [17:0] divide_pair(input logic [15:0] remainder, input logic [15:0] normal);
    logic [16:0] trial;
    logic [16:0] after_one;
    logic [16:0] after_zero;
    trial = {remainder, 1'b0} - {1'b0, normal};
    after_one = {remainder[14:0], 2'b00} - {normal, 1'b0} - {1'b0, normal};
    after_zero = {remainder[14:0], 2'b00} - {1'b0, normal};
    if (!trial[16] && !after_one[16]) begin
      divide_pair = {2'b11, after_one[15:0]};
    end else if (!trial[16]) begin
      divide_pair = {2'b10, 16'({trial[15:0], 1'b0})};
    end else if (!after_zero[16]) begin
      divide_pair = {2'b01, after_zero[15:0]};
    end else begin
      divide_pair = {2'b00, remainder[13:0], 2'b00};
    end
  endfunction

  // Find the last two quotient bits by compares alone
  function automatic logic [1:0] divide_last(input logic [15:0] remainder, input logic [15:0] normal);
    logic first;
    logic [17:0] four_remainder;
    logic [17:0] three_normal;
    first = {remainder, 1'b0} >= {1'b0, normal};
    four_remainder = {remainder, 2'b00};
    three_normal = {1'b0, normal, 1'b0} + {2'b00, normal};
    if (first) begin
      divide_last = {1'b1, four_remainder >= three_normal};
    end else begin
      divide_last = {1'b0, four_remainder >= {2'b00, normal}};
    end
  endfunction

  logic [STAGES-2:0] stage_valid;
  logic [STAGES-1:0] stage_open;
  logic [STAGES-1:0] stage_clk;
  logic [15:0] remainder_out [STAGES-1];
  logic [15:0] normal_out [STAGES-1];
  logic [4:0] exponent_out [STAGES];
  logic [14:0] bits_out [STAGES];

  // Track occupied stages for the clock gates
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-3:0], in_valid};
    end
  end

  assign stage_open = {STAGES{advance}} & {stage_valid, in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [4:0] exponent_held;
    logic [2*stage:0] bits;

    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_open[stage]),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );

    assign exponent_out[stage] = exponent_held;
    assign bits_out[stage] = 15'(bits);

    if (stage == 0) begin : g_first
      logic first_bit;
      logic [15:0] remainder;
      logic [15:0] normal;

      // Quotient bit 15 is always one, with remainder 2^16 - n. The next trial, 2^17 - 3n, is not
      // negative exactly when n <= 43690, so the first stage needs only a compare and one subtraction.
      assign first_bit = in_normal <= 16'd43690;

      always_ff @(posedge stage_clk[stage]) begin
        remainder <= first_bit ? 16'(17'd0 - {in_normal, 1'b0} - {1'b0, in_normal}) : 16'(17'd0 - {in_normal, 1'b0});
        normal <= in_normal;
        exponent_held <= in_exponent;
        bits <= first_bit;
      end

      assign remainder_out[stage] = remainder;
      assign normal_out[stage] = normal;
    end else if (stage < STAGES-1) begin : g_pair
      logic [17:0] step;
      logic [15:0] remainder;
      logic [15:0] normal;

      assign step = divide_pair(remainder_out[stage-1], normal_out[stage-1]);

      always_ff @(posedge stage_clk[stage]) begin
        remainder <= step[15:0];
        normal <= normal_out[stage-1];
        exponent_held <= exponent_out[stage-1];
        bits <= {bits_out[stage-1][2*stage-2:0], step[17:16]};
      end

      assign remainder_out[stage] = remainder;
      assign normal_out[stage] = normal;
    end else begin : g_last
      always_ff @(posedge stage_clk[stage]) begin
        exponent_held <= exponent_out[stage-1];
        bits <= {bits_out[stage-1][2*stage-2:0], divide_last(remainder_out[stage-1], normal_out[stage-1])};
      end
    end
  end

  // Only n = 2^15 gives fifteen ones, and its quotient is exactly 2^16.
  logic [14:0] final_bits;

  assign final_bits = bits_out[STAGES-1];
  assign quotient = (&final_bits) ? 17'h10000 : {2'b01, final_bits};
  assign exponent = exponent_out[STAGES-1];

endmodule
