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

  // One restoring step: the next quotient bit and the next remainder.
  // Twice the remainder minus n lies within 2^16 of zero, so 17 bits give its sign.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] normal);
    logic [16:0] trial;
    trial = {remainder, 1'b0} - {1'b0, normal};
    if (trial[16]) begin
      divide_step = {1'b0, remainder[14:0], 1'b0};
    end else begin
      divide_step = {1'b1, trial[15:0]};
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
      logic [15:0] start;
      logic [16:0] step;
      logic [15:0] remainder;
      logic [15:0] normal;

      // Start from the remainder of 2^16 by n, since quotient bit 15 is always one
      assign start = 16'(17'h10000 - {1'b0, in_normal});
      assign step = divide_step(start, in_normal);

      always_ff @(posedge stage_clk[stage]) begin
        remainder <= step[15:0];
        normal <= in_normal;
        exponent_held <= in_exponent;
        bits <= step[16];
      end

      assign remainder_out[stage] = remainder;
      assign normal_out[stage] = normal;
    end else begin : g_pair
      logic [16:0] high_step;
      logic low_bit;

      assign high_step = divide_step(remainder_out[stage-1], normal_out[stage-1]);

      always_ff @(posedge stage_clk[stage]) begin
        exponent_held <= exponent_out[stage-1];
        bits <= {bits_out[stage-1][2*stage-2:0], high_step[16], low_bit};
      end

      // Carry the remainder up to the last stage, which needs only a compare
      if (stage < STAGES-1) begin : g_carry
        logic [16:0] low_step;
        logic [15:0] remainder;
        logic [15:0] normal;

        assign low_step = divide_step(high_step[15:0], normal_out[stage-1]);
        assign low_bit = low_step[16];

        always_ff @(posedge stage_clk[stage]) begin
          remainder <= low_step[15:0];
          normal <= normal_out[stage-1];
        end

        assign remainder_out[stage] = remainder;
        assign normal_out[stage] = normal;
      end else begin : g_last
        assign low_bit = {high_step[15:0], 1'b0} >= {1'b0, normal_out[stage-1]};
      end
    end
  end

  // Only n = 2^15 gives fifteen ones, and its quotient is exactly 2^16.
  logic [14:0] final_bits;

  assign final_bits = bits_out[STAGES-1];
  assign quotient = (&final_bits) ? 17'h10000 : {2'b01, final_bits};
  assign exponent = exponent_out[STAGES-1];

endmodule
