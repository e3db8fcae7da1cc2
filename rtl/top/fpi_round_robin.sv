// Round-robin arbiter

module fpi_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             masked_any;

  // Prefer requests above the last grant
  assign masked = request & mask;
  assign masked_any = |masked;

  fpi_prefix_or #(.WIDTH(WIDTH)) u_masked (
    .bits (masked),
    .below(masked_below)
  );

  fpi_prefix_or #(.WIDTH(WIDTH)) u_plain (
    .bits (request),
    .below(plain_below)
  );

  assign grant = masked_any ? (masked & ~masked_below) : (request & ~plain_below);

  // Move the mask past each grant: the bits above the first request taken
  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '1;
    end else if (advance) begin
      mask <= masked_any ? masked_below : plain_below;
    end
  end

endmodule
