// Load bus stage of one tile column

module fpi_load_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_target,
  input  logic [7:0]   in_row,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [2:0]   out_target,
  output logic [7:0]   out_row,
  output logic [255:0] out_data,
  output logic         south_write,
  output logic         north_write
);

  logic bank_write;
  logic data_clk;

  // Keep a beat moving through a reset, so that every beat taken before the reset reaches its memory. The
  // load unit issues none while in reset, so the stages are empty when the reset ends.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  fpi_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_kind <= in_kind;
    out_target <= in_target;
    out_row <= in_row;
    out_data <= in_data;
  end

  // Write the column's two banks
  assign bank_write = out_valid & (out_kind == fpi_pkg::PACKET_BANK[1:0]);
  assign south_write = bank_write & (out_target == 3'(COLUMN));
  assign north_write = bank_write & (out_target == 3'(COLUMN + 4));

endmodule
