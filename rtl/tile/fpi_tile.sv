// Agadir-FPI search tile

module fpi_tile #(
  parameter int CONTEXTS = fpi_pkg::CONTEXTS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,

  // dispatch link
  input  logic                              disp_valid,
  input  logic                              disp_first,
  input  logic [fpi_pkg::BEAT_BITS-1:0]     disp_data,

  // hand-back link
  output logic                              hb_request,
  input  logic                              hb_accept,
  output logic                              hb_valid,
  output logic                              hb_first,
  output logic [fpi_pkg::BEAT_BITS-1:0]     hb_data,

  // bank
  output logic                              bank_read,
  output logic [fpi_pkg::ROW_BITS-1:0]      bank_addr,
  input  logic [fpi_pkg::BANK_ROW_BITS-1:0] bank_row
);

  import fpi_pkg::*;

  // Wide enough for the allowed 6 to 10 contexts.
  localparam int CONTEXT_BITS = CONTEXTS > 8 ? 4 : 3;
  localparam int ROW_USED_BITS = ROW_LEFT_LSB + ROW_BITS;

  logic                              reset_n_q;
  logic                              reset;

  logic                              load_query;
  logic                              load_best_low;
  logic                              load_best_high;
  logic [CONTEXT_BITS-1:0]           query_context;
  logic [CONTEXT_BITS-1:0]           record_context;
  logic [BEAT_BITS-1:0]              beat;

  logic [CONTEXTS-1:0]               grant;
  logic [CONTEXTS-1:0]               ready;
  logic [CONTEXTS-1:0]               request_read;
  logic [CONTEXTS-1:0][ROW_BITS-1:0] request_row;
  logic                              issue_read;
  logic [ROW_BITS-1:0]               issue_row;
  logic [CONTEXT_BITS-1:0]           issue_context;

  logic [CONTEXT_BITS-1:0]           fetch_context;
  logic [3*COORD_BITS-1:0]           fetch_query;
  logic                              row_valid;
  logic [CONTEXT_BITS-1:0]           row_context;
  logic [ROW_BITS-1:0]               row_address;
  logic [ROW_USED_BITS-1:0]          row;
  logic [3*COORD_BITS-1:0]           row_query;
  logic                              row_stack_full;

  logic                              descent_write;
  logic [CONTEXT_BITS-1:0]           descent_context;
  logic                              descent_leaf;
  logic                              descent_error;
  logic [ROW_BITS-1:0]               descent_near;
  logic                              push_write;
  logic [CONTEXT_BITS-1:0]           push_context;
  logic [ROW_BITS-1:0]               push_row;
  logic [2*COORD_BITS-1:0]           push_bound;

  logic [3:0]                        lane_valid;
  logic [CONTEXT_BITS-1:0]           lane_context [4];
  logic [SLOTS*ENTRY_BITS-1:0]       candidates;

  logic [CONTEXT_BITS-1:0]           merge_read_context;
  logic [3*ENTRY_BITS-1:0]           merge_read_best;
  logic                              merge_write;
  logic [CONTEXT_BITS-1:0]           merge_write_context;
  logic [3*ENTRY_BITS-1:0]           merge_best;

  logic [CONTEXTS-1:0]               is_free;
  logic [CONTEXTS-1:0]               finished;
  logic [CONTEXT_BITS-1:0]           send_context;
  logic                              hand_back_done;
  logic [TAG_BITS-1:0]               send_tag;
  logic [3*COORD_BITS-1:0]           send_query;
  logic [LEAF_BITS-1:0]              send_leaf;
  logic [3*ENTRY_BITS-1:0]           send_best;
  logic                              send_error;

  logic [7:0]                        unused_scan_in;

  // register the reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Tie the scan outputs low, because the chains are stitched in layout.
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  fpi_tile_dispatch_rx #(
    .CONTEXT_COUNT(CONTEXTS),
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .disp_valid    (disp_valid),
    .disp_first    (disp_first),
    .disp_data     (disp_data),
    .is_free       (is_free),
    .load_query    (load_query),
    .query_context (query_context),
    .load_best_low (load_best_low),
    .load_best_high(load_best_high),
    .record_context(record_context),
    .beat          (beat)
  );

  fpi_tile_context_table #(
    .CONTEXT_COUNT(CONTEXTS),
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_contexts (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .load_query         (load_query),
    .query_context      (query_context),
    .load_best_low      (load_best_low),
    .load_best_high     (load_best_high),
    .record_context     (record_context),
    .beat               (beat),
    .grant              (grant),
    .ready              (ready),
    .request_read       (request_read),
    .request_row        (request_row),
    .fetch_context      (fetch_context),
    .fetch_query        (fetch_query),
    .row_context        (row_context),
    .row_stack_full     (row_stack_full),
    .descent_write      (descent_write),
    .descent_context    (descent_context),
    .descent_leaf       (descent_leaf),
    .descent_error      (descent_error),
    .descent_near       (descent_near),
    .push_write         (push_write),
    .push_context       (push_context),
    .push_row           (push_row),
    .push_bound         (push_bound),
    .merge_read_context (merge_read_context),
    .merge_read_best    (merge_read_best),
    .merge_write        (merge_write),
    .merge_write_context(merge_write_context),
    .merge_best         (merge_best),
    .is_free            (is_free),
    .finished           (finished),
    .send_context       (send_context),
    .hand_back_done     (hand_back_done),
    .send_tag           (send_tag),
    .send_query         (send_query),
    .send_leaf          (send_leaf),
    .send_best          (send_best),
    .send_error         (send_error)
  );

  fpi_tile_scheduler #(
    .CONTEXT_COUNT(CONTEXTS),
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_scheduler (
    .clk          (clk),
    .reset        (reset),
    .ready        (ready),
    .request_read (request_read),
    .request_row  (request_row),
    .grant        (grant),
    .issue_read   (issue_read),
    .issue_row    (issue_row),
    .issue_context(issue_context)
  );

  fpi_tile_fetch_port #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_fetch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_read   (issue_read),
    .issue_row    (issue_row),
    .issue_context(issue_context),
    .bank_read    (bank_read),
    .bank_addr    (bank_addr),
    .bank_row     (bank_row),
    .fetch_context(fetch_context),
    .fetch_query  (fetch_query),
    .row_valid    (row_valid),
    .row_context  (row_context),
    .row_address  (row_address),
    .row          (row),
    .row_query    (row_query)
  );

  fpi_tile_descent #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_descent (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_context    (row_context),
    .row_address    (row_address),
    .row_axis       (row[ROW_AXIS_LSB +: 2]),
    .row_split      (row[ROW_SPLIT_LSB +: COORD_BITS]),
    .row_left       (row[ROW_LEFT_LSB +: ROW_BITS]),
    .row_query      (row_query),
    .row_stack_full (row_stack_full),
    .descent_write  (descent_write),
    .descent_context(descent_context),
    .descent_leaf   (descent_leaf),
    .descent_error  (descent_error),
    .descent_near   (descent_near),
    .push_write     (push_write),
    .push_context   (push_context),
    .push_row       (push_row),
    .push_bound     (push_bound)
  );

  // follow each row through the lane stages
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[2:0], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_context[0] <= row_context;
    for (int s = 1; s < 4; s++) begin
      lane_context[s] <= lane_context[s-1];
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_lane
    fpi_tile_distance_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_enable({lane_valid[2:0], row_valid}),
      .slot_used   (row[ROW_COUNT_LSB +: 3] > 3'(k)),
      .slot        (row[k*SLOT_BITS +: SLOT_BITS]),
      .query       (row_query),
      .candidate   (candidates[k*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  fpi_tile_merge #(
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_merge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .candidate_valid  (lane_valid[3]),
    .candidate_context(lane_context[3]),
    .candidates       (candidates),
    .read_context     (merge_read_context),
    .read_best        (merge_read_best),
    .write_valid      (merge_write),
    .write_context    (merge_write_context),
    .write_best       (merge_best)
  );

  fpi_tile_handback_tx #(
    .CONTEXT_COUNT(CONTEXTS),
    .CONTEXT_BITS(CONTEXT_BITS)
  ) u_hand_back (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hb_request    (hb_request),
    .hb_accept     (hb_accept),
    .hb_valid      (hb_valid),
    .hb_first      (hb_first),
    .hb_data       (hb_data),
    .finished      (finished),
    .send_context  (send_context),
    .hand_back_done(hand_back_done),
    .send_tag      (send_tag),
    .send_query    (send_query),
    .send_leaf     (send_leaf),
    .send_best     (send_best),
    .send_error    (send_error)
  );

endmodule
