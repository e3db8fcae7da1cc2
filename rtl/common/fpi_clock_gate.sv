// Clock gate wrapper

module fpi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset so that synchronous reset reaches every register behind it.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
