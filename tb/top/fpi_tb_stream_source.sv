// Stream source for the top testbench

module fpi_tb_stream_source #(
  parameter int WIDTH = 64,
  parameter logic [31:0] SALT = 32'h0
) (
  input  logic             clk,
  input  logic             hold,
  input  int unsigned      gap_percent,
  input  logic             idle_noise,
  input  logic [31:0]      seed,
  output logic             tvalid,
  input  logic             tready,
  output logic [WIDTH-1:0] tdata,
  output logic             tlast
);

  logic [WIDTH:0] queue [$];
  logic [31:0] state;
  logic seeded;
  logic drop;
  int unsigned sent;
  int unsigned pushed;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    seeded = 1'b0;
    drop = 1'b0;
    sent = 0;
    pushed = 0;
  end

  function automatic void push(logic last, logic [WIDTH-1:0] data);
    queue.push_back({last, data});
    pushed = pushed + 1;
  endfunction

  // Drop the queue and the beat on offer at the next edge, as a source that restarts does
  function automatic void flush();
    drop = 1'b1;
  endfunction

  function automatic int unsigned waiting();
    return queue.size();
  endfunction

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] noise();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 32) begin
      state = next_state(state);
      word[part +: 32] = state;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;

    // Seed once
    if (!seeded) begin
      state = (seed ^ SALT) == 0 ? 32'h1 : (seed ^ SALT);
      seeded = 1'b1;
    end
    state = next_state(state);
    draw = state;

    // Retire the beat taken in this cycle
    if (tvalid && tready) begin
      queue.delete(0);
      sent <= sent + 1;
    end

    if (drop) begin
      queue.delete();
      drop = 1'b0;
    end

    // Hold an offer until it is taken, else offer the next beat or go idle
    if (tvalid && !tready && queue.size() > 0) begin
      tvalid <= 1'b1;
    end else if (!hold && queue.size() > 0 && (draw % 100) >= gap_percent) begin
      tvalid <= 1'b1;
      tdata <= queue[0][WIDTH-1:0];
      tlast <= queue[0][WIDTH];
    end else begin
      tvalid <= 1'b0;
      tdata <= idle_noise ? noise() : '0;
      tlast <= idle_noise ? draw[31] : 1'b0;
    end
  end

endmodule
