// Feature store

module fpi_feature_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         feature_write,
  input  logic [1:0]   feature_macro,
  input  logic [7:0]   feature_row,
  input  logic [255:0] feature_data,
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [9:0]   read_index,
  output logic [255:0] row0,
  output logic [255:0] row1,
  output logic [255:0] row2
);

  // Register the read request in front of the macros
  logic       request_valid;
  logic [1:0] request_macro;
  logic [7:0] request_row;
  logic [1:0] request_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_macro <= read_index[9:8];
    request_row <= read_index[7:0];
    request_slot <= read_slot;
  end

  // Select the macro by point index bits 9:8
  logic [255:0] macro_data [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic read;
    logic write;

    assign read = request_valid & (request_macro == 2'(macro));
    assign write = feature_write & (feature_macro == 2'(macro));

    fpi_feature_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (read),
      .read_address (request_row),
      .write        (write),
      .write_address(feature_row),
      .write_data   (feature_data),
      .read_data    (macro_data[macro])
    );
  end

  // Capture the read data in the row register of its neighbour
  logic       capture_valid;
  logic [1:0] capture_macro;
  logic [1:0] capture_slot;
  logic [255:0] captured;
  logic [255:0] row [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_macro <= request_macro;
    capture_slot <= request_slot;
  end

  // Select the macro ahead of the row register. The macro's 218 ps of read delay leave most of the
  // cycle, and the select keeps one row register for each neighbour in place of one for each macro.
  assign captured = macro_data[capture_macro];

  for (genvar slot = 0; slot < 3; slot++) begin : g_row
    logic row_open;
    logic row_clk;
    logic [255:0] row_data;

    assign row_open = capture_valid & (capture_slot == 2'(slot));

    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_open),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= captured;
    end

    assign row[slot] = row_data;
  end

  assign row0 = row[0];
  assign row1 = row[1];
  assign row2 = row[2];

endmodule
