// Result path: weights, feature store, blend and egress

module fpi_result_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [15:0]  done_tag,
  input  logic         done_error,
  input  logic [107:0] done_best,
  input  logic         feature_write,
  input  logic [1:0]   feature_macro,
  input  logic [7:0]   feature_row,
  input  logic [255:0] feature_data,
  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [255:0] m_result_tdata,
  output logic [16:0]  m_result_tuser,
  output logic         m_result_tlast,
  output logic         error_sent,
  output logic         busy
);

  logic         weights_valid;
  logic         weights_release;
  logic [16:0]  weight0;
  logic [16:0]  weight1;
  logic [16:0]  weight2;
  logic [2:0]   neighbour_valid;
  logic [29:0]  neighbour_index;
  logic [15:0]  result_tag;
  logic         result_error;
  logic         weight_busy;
  logic         room;
  logic         reserve;
  logic         read_valid;
  logic [1:0]   read_slot;
  logic [9:0]   read_index;
  logic [255:0] row0;
  logic [255:0] row1;
  logic [255:0] row2;
  logic [3:0]   slice_select;
  logic [63:0]  slice_data;
  logic [15:0]  slice_tag;
  logic         slice_error;
  logic         egress_busy;
  logic         egress_valid;
  logic         port_rst_n;

  fpi_weight_unit u_weight (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_tag       (done_tag),
    .done_error     (done_error),
    .done_best      (done_best),
    .weights_valid  (weights_valid),
    .weights_release(weights_release),
    .weight0        (weight0),
    .weight1        (weight1),
    .weight2        (weight2),
    .neighbour_valid(neighbour_valid),
    .neighbour_index(neighbour_index),
    .result_tag     (result_tag),
    .result_error   (result_error),
    .busy           (weight_busy)
  );

  fpi_feature_store u_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .feature_write(feature_write),
    .feature_macro(feature_macro),
    .feature_row  (feature_row),
    .feature_data (feature_data),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .row0         (row0),
    .row1         (row1),
    .row2         (row2)
  );

  fpi_blend u_blend (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .weights_valid  (weights_valid),
    .weights_release(weights_release),
    .weight0        (weight0),
    .weight1        (weight1),
    .weight2        (weight2),
    .neighbour_valid(neighbour_valid),
    .neighbour_index(neighbour_index),
    .result_tag     (result_tag),
    .result_error   (result_error),
    .room           (room),
    .reserve        (reserve),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_index     (read_index),
    .row0           (row0),
    .row1           (row1),
    .row2           (row2),
    .slice_select   (slice_select),
    .slice_data     (slice_data),
    .slice_tag      (slice_tag),
    .slice_error    (slice_error)
  );

  fpi_result_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reserve        (reserve),
    .room           (room),
    .slice_select   (slice_select),
    .slice_data     (slice_data),
    .slice_tag      (slice_tag),
    .slice_error    (slice_error),
    .m_result_tvalid(egress_valid),
    .m_result_tready(m_result_tready),
    .m_result_tdata (m_result_tdata),
    .m_result_tuser (m_result_tuser),
    .busy           (egress_busy)
  );

  // Copy the reset register beside the result port
  // This register takes the same rst_n as the one that resets the tiles, so it is a copy and no second reset
  // domain. It closes the stream in a reset's first cycle, before the result path's own registers clear, without
  // a wire from the west end of the spine.
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  assign m_result_tvalid = egress_valid & port_rst_n;

  // Register the transfer of an error result beside the port
  // The error status is kept at the west end of the spine, so it now rises two cycles after the transfer, which
  // is the most that the interface allows.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_sent <= 1'b0;
    end else begin
      error_sent <= m_result_tvalid & m_result_tready & m_result_tuser[16];
    end
  end

  // Mark every result as its own last beat
  assign m_result_tlast = egress_valid;
  assign busy = weight_busy | egress_busy;

endmodule
