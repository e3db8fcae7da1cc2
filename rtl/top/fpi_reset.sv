// Reset register and stretcher

module fpi_reset (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  output logic reset,
  output logic reset_next
);

  logic [2:0] hold;
  logic       holding;

  // Reset register for the tiles
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Keep the top in reset for four cycles after the reset register rises, so
  // that every tile has cleared its link outputs before the top's receivers run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 3'd4;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // Keep the count's test in a register of its own, so that reset_next is one gate from the pin
  always_ff @(posedge clk) begin
    holding <= ~rst_n | (hold > 3'd1);
  end

  assign reset_next = ~rst_n | holding;

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

endmodule
