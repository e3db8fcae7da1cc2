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
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic             masked_any;

  // Prefer requests above the last grant
  fpi_first_one #(.WIDTH(WIDTH)) u_masked (
    .bits (request & mask),
    .first(masked_first)
  );

  fpi_first_one #(.WIDTH(WIDTH)) u_plain (
    .bits (request),
    .first(plain_first)
  );

  assign masked_any = |(request & mask);
  assign grant = masked_any ? masked_first : plain_first;

  // Move the mask past each grant
  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '1;
    end else if (advance) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
