// Search tile bank fetch port

module fpi_tile_fetch_port
  import fpi_pkg::*;
#(
  parameter int CONTEXT_BITS = 3
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // scheduler
  input  logic                             issue_read,
  input  logic [ROW_BITS-1:0]              issue_row,
  input  logic [CONTEXT_BITS-1:0]          issue_context,

  // bank
  output logic                             bank_read,
  output logic [ROW_BITS-1:0]              bank_addr,
  input  logic [BANK_ROW_BITS-1:0]         bank_row,

  // query coordinates of the row in the bank
  output logic [CONTEXT_BITS-1:0]          fetch_context,
  input  logic [3*COORD_BITS-1:0]          fetch_query,

  // row register
  output logic                             row_valid,
  output logic [CONTEXT_BITS-1:0]          row_context,
  output logic [ROW_BITS-1:0]              row_address,
  output logic [ROW_LEFT_LSB+ROW_BITS-1:0] row,
  output logic [3*COORD_BITS-1:0]          row_query
);

  localparam int ROW_USED_BITS = ROW_LEFT_LSB + ROW_BITS;

  logic [CONTEXT_BITS-1:0]                request_context;
  logic                                   fetch_valid;
  logic [ROW_BITS-1:0]                    fetch_address;
  logic                                   row_clk;
  logic [BANK_ROW_BITS-ROW_USED_BITS-1:0] unused_row_bits;

  // load the request register at edge E0
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= 1'b0;
      bank_addr <= '0;
    end else begin
      bank_read <= issue_read;
      bank_addr <= issue_read ? issue_row : '0;
    end
  end

  always_ff @(posedge clk) begin
    request_context <= issue_context;
  end

  // follow the bank read at edge E1
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_context <= request_context;
    fetch_address <= bank_addr;
  end

  // load the row register at edge E2
  fpi_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (fetch_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= fetch_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row <= bank_row[ROW_USED_BITS-1:0];
    row_context <= fetch_context;
    row_address <= fetch_address;
    row_query <= fetch_query;
  end

  assign unused_row_bits = bank_row[BANK_ROW_BITS-1:ROW_USED_BITS];

endmodule
