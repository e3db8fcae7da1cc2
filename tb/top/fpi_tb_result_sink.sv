// Result sink for the top testbench

module fpi_tb_result_sink (
  input  logic        clk,
  input  logic        stall,
  input  int unsigned busy_percent,
  input  int unsigned long_permille,
  input  int unsigned long_cycles,
  input  logic [31:0] seed,
  output logic        tready
);

  logic [31:0] state;
  logic seeded;
  int unsigned stall_left;

  initial begin
    tready = 1'b0;
    seeded = 1'b0;
    stall_left = 0;
  end

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    logic [31:0] length_draw;

    if (!seeded) begin
      state = (seed ^ 32'h5A17_C0DE) == 0 ? 32'h1 : (seed ^ 32'h5A17_C0DE);
      seeded = 1'b1;
    end
    state = next_state(state);
    draw = state;
    state = next_state(state);
    length_draw = state;

    // Start a long stall now and then
    if (stall_left == 0 && long_cycles > 0 && (draw % 1000) < long_permille) begin
      stall_left = 1 + length_draw % long_cycles;
    end

    if (stall || stall_left > 0) begin
      tready <= 1'b0;
    end else begin
      tready <= ((draw >> 10) % 100) >= busy_percent;
    end

    if (stall_left > 0) begin
      stall_left = stall_left - 1;
    end
  end

endmodule
