// Agadir-FPI top

module fpi_top #(
  parameter int POOL_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         s_load_tvalid,
  output logic         s_load_tready,
  input  logic [255:0] s_load_tdata,
  input  logic         s_load_tlast,

  input  logic         s_query_tvalid,
  output logic         s_query_tready,
  input  logic [63:0]  s_query_tdata,

  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [255:0] m_result_tdata,
  output logic [16:0]  m_result_tuser,
  output logic         m_result_tlast,

  output logic         status_busy,
  output logic         status_error
);

  // reset
  logic                tile_rst_n;
  logic                reset;
  logic                reset_next;

  // load path
  logic                load_beat_valid;
  logic                load_packet_open;
  logic                commit;
  logic                result_error;
  logic [4:0]          stage_valid;
  logic [4:0][1:0]     stage_kind;
  logic [4:0][2:0]     stage_target;
  logic [4:0][7:0]     stage_row;
  logic [4:0][255:0]   stage_data;
  logic [3:0]          south_write;
  logic [3:0]          north_write;
  logic [7:0]          bank_write;
  logic                load_pipe_busy;

  // upper tree
  logic [63:1][1:0]    node_axis;
  logic [63:1][11:0]   node_split;
  logic [63:0]         descriptor_valid;
  logic [63:0][2:0]    descriptor_tile;
  logic [63:0][5:0]    descriptor_root;

  // query ingress
  logic                ingress_valid;
  logic [15:0]         ingress_tag;
  logic [35:0]         ingress_coords;
  logic                ingress_taken;
  logic [4:0]          ingress_entry;
  logic                unused_query_bits;

  // walkers
  logic                new_valid;
  logic [4:0]          new_entry;
  logic                new_dispatch;
  logic [2:0]          new_tile;
  logic [5:0]          new_root;
  logic [2:0]          new_depth;
  logic [5:0]          new_path;
  logic                walk_valid;
  logic [4:0]          walk_entry;
  logic [35:0]         walk_coords;
  logic [25:0]         walk_third;
  logic [2:0]          walk_depth;
  logic [5:0]          walk_path;
  logic                walk_error;
  logic                resume_valid;
  logic [4:0]          resume_entry;
  logic                resume_complete;
  logic                resume_dispatch;
  logic [2:0]          resume_tile;
  logic [5:0]          resume_root;
  logic [2:0]          resume_depth;
  logic [5:0]          resume_path;

  // pool and links
  logic [7:0]          handback_pending;
  logic [7:0][15:0]    handback_tag;
  logic [7:0][35:0]    handback_coords;
  logic [7:0][107:0]   handback_best;
  logic [7:0]          handback_error;
  logic [7:0][2:0]     handback_depth;
  logic [7:0][5:0]     handback_path;
  logic [7:0]          handback_taken;
  logic [7:0]          handback_request;
  logic [7:0]          follow;
  logic [7:0]          follow_void;
  logic                void_spare;
  logic [7:0]          receiver_idle;
  logic [7:0]          credit_return;
  logic [7:0]          tile_ready;
  logic [7:0]          exchange_pending;
  logic [7:0]          forced_dispatch;
  logic [7:0]          grant;
  logic                grant_normal;
  logic                exchange_settled;
  logic [7:0]          waiting;
  logic [7:0]          waiting_two;
  logic                spare;
  logic                picked_valid;
  logic [2:0]          picked_tile;
  logic                beat0_valid;
  logic [2:0]          beat0_tile;
  logic [63:0]         beat0_data;
  logic                beat1_valid;
  logic [2:0]          beat1_tile;
  logic [63:0]         beat1_data;
  logic                beat2_valid;
  logic [2:0]          beat2_tile;
  logic [44:0]         beat2_data;

  // result path
  logic                done_valid;
  logic                done_ready;
  logic [15:0]         done_tag;
  logic                done_error;
  logic [107:0]        done_best;
  logic                done_fire;
  logic                result_busy;

  // tile ports
  logic [7:0][7:0]     tile_scan_in;
  logic [7:0][7:0]     tile_scan_out;
  logic [7:0]          disp_valid;
  logic [7:0]          disp_first;
  logic [7:0][63:0]    disp_data;
  logic [7:0]          hb_request;
  logic [7:0]          hb_accept;
  logic [7:0]          hb_valid;
  logic [7:0]          hb_first;
  logic [7:0][63:0]    hb_data;
  logic [7:0]          bank_read;
  logic [7:0][5:0]     bank_addr;
  logic [7:0][255:0]   bank_row;

  // Reset register and stretcher
  fpi_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_rst_n(tile_rst_n),
    .reset     (reset),
    .reset_next(reset_next)
  );

  // Load unit at the west end
  fpi_load_unit u_load_unit (
    .clk           (clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .scan_en       (scan_en),
    .s_load_tvalid (s_load_tvalid),
    .s_load_tready (s_load_tready),
    .s_load_tdata  (s_load_tdata),
    .s_load_tlast  (s_load_tlast),
    .result_error  (result_error),
    .command_valid (stage_valid[0]),
    .command_kind  (stage_kind[0]),
    .command_target(stage_target[0]),
    .command_row   (stage_row[0]),
    .command_data  (stage_data[0]),
    .commit        (commit),
    .beat_valid    (load_beat_valid),
    .packet_open   (load_packet_open),
    .status_error  (status_error)
  );

  // Load bus, one register stage in each tile column
  for (genvar column = 0; column < 4; column++) begin : g_column
    fpi_load_stage #(.COLUMN(column)) u_stage (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .in_valid   (stage_valid[column]),
      .in_kind    (stage_kind[column]),
      .in_target  (stage_target[column]),
      .in_row     (stage_row[column]),
      .in_data    (stage_data[column]),
      .out_valid  (stage_valid[column + 1]),
      .out_kind   (stage_kind[column + 1]),
      .out_target (stage_target[column + 1]),
      .out_row    (stage_row[column + 1]),
      .out_data   (stage_data[column + 1]),
      .south_write(south_write[column]),
      .north_write(north_write[column])
    );
  end

  assign load_pipe_busy = load_beat_valid | (|stage_valid[4:1]);
  assign bank_write = {north_write, south_write};

  // Banks, written from their column's stage and read by their tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_bank
    fpi_bank_ram u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (bank_read[tile]),
      .read_address (bank_addr[tile]),
      .write        (bank_write[tile]),
      .write_address(stage_row[tile % 4 + 1][5:0]),
      .write_data   (stage_data[tile % 4 + 1]),
      .read_data    (bank_row[tile])
    );
  end

  // Upper tree, written from the stage over column 1
  fpi_upper_tree u_upper_tree (
    .clk             (clk),
    .scan_en         (scan_en),
    .write           (stage_valid[2] & (stage_kind[2] == fpi_pkg::PACKET_TREE[1:0])),
    .beat            (stage_row[2][2:0]),
    .words           (stage_data[2]),
    .node_axis       (node_axis),
    .node_split      (node_split),
    .descriptor_valid(descriptor_valid),
    .descriptor_tile (descriptor_tile),
    .descriptor_root (descriptor_root)
  );

  // Query ingress and the stream arbiter
  fpi_query_ingress u_query_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s_query_tvalid(s_query_tvalid),
    .s_query_tready(s_query_tready),
    .s_query_tdata (s_query_tdata[51:0]),
    .taken         (ingress_taken),
    .valid         (ingress_valid),
    .tag           (ingress_tag),
    .coords        (ingress_coords)
  );

  // The top bits of a query beat are reserved and ignored
  assign unused_query_bits = |s_query_tdata[63:52];

  fpi_stream_arbiter u_stream_arbiter (
    .clk               (clk),
    .reset             (reset),
    .reset_next        (reset_next),
    .scan_en           (scan_en),
    .s_load_tvalid     (s_load_tvalid),
    .s_load_tlast      (s_load_tlast),
    .s_query_tvalid    (s_query_tvalid),
    .commit            (commit),
    .load_pipe_busy    (load_pipe_busy),
    .load_packet_open  (load_packet_open),
    .ingress_valid     (ingress_valid),
    .ingress_taken     (ingress_taken),
    .query_done        (done_fire),
    .result_busy       (result_busy),
    .s_load_tready     (s_load_tready),
    .s_query_tready    (s_query_tready),
    .status_busy       (status_busy)
  );

  // Walkers
  fpi_new_walker u_new_walker (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (ingress_taken),
    .start_entry     (ingress_entry),
    .start_coords    (ingress_coords),
    .node_axis       (node_axis),
    .node_split      (node_split),
    .descriptor_valid(descriptor_valid),
    .descriptor_tile (descriptor_tile),
    .descriptor_root (descriptor_root),
    .result_valid    (new_valid),
    .result_entry    (new_entry),
    .result_dispatch (new_dispatch),
    .result_tile     (new_tile),
    .result_root     (new_root),
    .result_depth    (new_depth),
    .result_path     (new_path)
  );

  fpi_resume_walker u_resume_walker (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (walk_valid),
    .start_entry     (walk_entry),
    .start_coords    (walk_coords),
    .start_third     (walk_third),
    .start_depth     (walk_depth),
    .start_path      (walk_path),
    .start_error     (walk_error),
    .node_axis       (node_axis),
    .node_split      (node_split),
    .descriptor_valid(descriptor_valid),
    .descriptor_tile (descriptor_tile),
    .descriptor_root (descriptor_root),
    .result_valid    (resume_valid),
    .result_entry    (resume_entry),
    .result_complete (resume_complete),
    .result_dispatch (resume_dispatch),
    .result_tile     (resume_tile),
    .result_root     (resume_root),
    .result_depth    (resume_depth),
    .result_path     (resume_path)
  );

  // Query pool
  fpi_pool #(.POOL_ENTRIES(POOL_ENTRIES)) u_pool (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ingress_valid   (ingress_valid),
    .ingress_tag     (ingress_tag),
    .ingress_coords  (ingress_coords),
    .ingress_taken   (ingress_taken),
    .ingress_entry   (ingress_entry),
    .handback_pending(handback_pending),
    .handback_tag    (handback_tag),
    .handback_coords (handback_coords),
    .handback_best   (handback_best),
    .handback_error  (handback_error),
    .handback_depth  (handback_depth),
    .handback_path   (handback_path),
    .handback_taken  (handback_taken),
    .new_valid       (new_valid),
    .new_entry       (new_entry),
    .new_dispatch    (new_dispatch),
    .new_tile        (new_tile),
    .new_root        (new_root),
    .new_depth       (new_depth),
    .new_path        (new_path),
    .resume_valid    (resume_valid),
    .resume_entry    (resume_entry),
    .resume_complete (resume_complete),
    .resume_dispatch (resume_dispatch),
    .resume_tile     (resume_tile),
    .resume_root     (resume_root),
    .resume_depth    (resume_depth),
    .resume_path     (resume_path),
    .walk_valid      (walk_valid),
    .walk_entry      (walk_entry),
    .walk_coords     (walk_coords),
    .walk_third      (walk_third),
    .walk_depth      (walk_depth),
    .walk_path       (walk_path),
    .walk_error      (walk_error),
    .tile_ready      (tile_ready),
    .exchange_pending(exchange_pending),
    .forced_dispatch (forced_dispatch),
    .grant_normal    (grant_normal),
    .exchange_settled(exchange_settled),
    .void_spare      (void_spare),
    .waiting         (waiting),
    .waiting_two     (waiting_two),
    .spare           (spare),
    .picked_valid    (picked_valid),
    .picked_tile     (picked_tile),
    .beat0_valid     (beat0_valid),
    .beat0_tile      (beat0_tile),
    .beat0_data      (beat0_data),
    .beat1_valid     (beat1_valid),
    .beat1_tile      (beat1_tile),
    .beat1_data      (beat1_data),
    .beat2_valid     (beat2_valid),
    .beat2_tile      (beat2_tile),
    .beat2_data      (beat2_data),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_tag        (done_tag),
    .done_error      (done_error),
    .done_best       (done_best),
    .done_fire       (done_fire)
  );

  fpi_link_control u_link_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .handback_request(handback_request),
    .follow          (follow),
    .follow_void     (follow_void),
    .receiver_idle   (receiver_idle),
    .credit_return   (credit_return),
    .waiting         (waiting),
    .waiting_two     (waiting_two),
    .spare           (spare),
    .picked_valid    (picked_valid),
    .picked_tile     (picked_tile),
    .tile_ready      (tile_ready),
    .exchange_pending(exchange_pending),
    .forced_dispatch (forced_dispatch),
    .grant           (grant),
    .grant_normal    (grant_normal),
    .exchange_settled(exchange_settled),
    .void_spare      (void_spare)
  );

  // Link ends of each tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_link
    fpi_dispatch_tx #(.TILE(tile)) u_dispatch (
      .clk        (clk),
      .reset      (reset),
      .beat0_valid(beat0_valid),
      .beat0_tile (beat0_tile),
      .beat0_data (beat0_data),
      .beat1_valid(beat1_valid),
      .beat1_tile (beat1_tile),
      .beat1_data (beat1_data),
      .beat2_valid(beat2_valid),
      .beat2_tile (beat2_tile),
      .beat2_data (beat2_data),
      .disp_valid (disp_valid[tile]),
      .disp_first (disp_first[tile]),
      .disp_data  (disp_data[tile])
    );

    fpi_handback_rx u_handback (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .hb_request   (hb_request[tile]),
      .hb_valid     (hb_valid[tile]),
      .hb_first     (hb_first[tile]),
      .hb_data      (hb_data[tile]),
      .hb_accept    (hb_accept[tile]),
      .grant        (grant[tile]),
      .taken        (handback_taken[tile]),
      .request      (handback_request[tile]),
      .follow       (follow[tile]),
      .follow_void  (follow_void[tile]),
      .idle         (receiver_idle[tile]),
      .credit_return(credit_return[tile]),
      .complete     (handback_pending[tile]),
      .tag          (handback_tag[tile]),
      .coords       (handback_coords[tile]),
      .best         (handback_best[tile]),
      .error        (handback_error[tile]),
      .depth        (handback_depth[tile]),
      .path         (handback_path[tile])
    );
  end

  // Result path at the east end
  fpi_result_path u_result_path (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (reset),
    .scan_en        (scan_en),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_tag       (done_tag),
    .done_error     (done_error),
    .done_best      (done_best),
    .feature_write  (stage_valid[4] & (stage_kind[4] == fpi_pkg::PACKET_FEATURE[1:0])),
    .feature_macro  (stage_target[4][1:0]),
    .feature_row    (stage_row[4]),
    .feature_data   (stage_data[4]),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata (m_result_tdata),
    .m_result_tuser (m_result_tuser),
    .m_result_tlast (m_result_tlast),
    .error_sent     (result_error),
    .busy           (result_busy)
  );

  // Scan: top chain c runs through chains 2k and 2k+1 of tile c/4, k = c%4
  for (genvar tile = 0; tile < 8; tile++) begin : g_scan
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign tile_scan_in[tile][2 * pair] = scan_in[4 * tile + pair];
      assign tile_scan_in[tile][2 * pair + 1] = tile_scan_out[tile][2 * pair];
      assign scan_out[4 * tile + pair] = tile_scan_out[tile][2 * pair + 1];
    end
  end

  // Search tiles
  fpi_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0]),
    .disp_valid(disp_valid[0]),
    .disp_first(disp_first[0]),
    .disp_data (disp_data[0]),
    .hb_request(hb_request[0]),
    .hb_accept (hb_accept[0]),
    .hb_valid  (hb_valid[0]),
    .hb_first  (hb_first[0]),
    .hb_data   (hb_data[0]),
    .bank_read (bank_read[0]),
    .bank_addr (bank_addr[0]),
    .bank_row  (bank_row[0])
  );

  fpi_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1]),
    .disp_valid(disp_valid[1]),
    .disp_first(disp_first[1]),
    .disp_data (disp_data[1]),
    .hb_request(hb_request[1]),
    .hb_accept (hb_accept[1]),
    .hb_valid  (hb_valid[1]),
    .hb_first  (hb_first[1]),
    .hb_data   (hb_data[1]),
    .bank_read (bank_read[1]),
    .bank_addr (bank_addr[1]),
    .bank_row  (bank_row[1])
  );

  fpi_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2]),
    .disp_valid(disp_valid[2]),
    .disp_first(disp_first[2]),
    .disp_data (disp_data[2]),
    .hb_request(hb_request[2]),
    .hb_accept (hb_accept[2]),
    .hb_valid  (hb_valid[2]),
    .hb_first  (hb_first[2]),
    .hb_data   (hb_data[2]),
    .bank_read (bank_read[2]),
    .bank_addr (bank_addr[2]),
    .bank_row  (bank_row[2])
  );

  fpi_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3]),
    .disp_valid(disp_valid[3]),
    .disp_first(disp_first[3]),
    .disp_data (disp_data[3]),
    .hb_request(hb_request[3]),
    .hb_accept (hb_accept[3]),
    .hb_valid  (hb_valid[3]),
    .hb_first  (hb_first[3]),
    .hb_data   (hb_data[3]),
    .bank_read (bank_read[3]),
    .bank_addr (bank_addr[3]),
    .bank_row  (bank_row[3])
  );

  fpi_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4]),
    .disp_valid(disp_valid[4]),
    .disp_first(disp_first[4]),
    .disp_data (disp_data[4]),
    .hb_request(hb_request[4]),
    .hb_accept (hb_accept[4]),
    .hb_valid  (hb_valid[4]),
    .hb_first  (hb_first[4]),
    .hb_data   (hb_data[4]),
    .bank_read (bank_read[4]),
    .bank_addr (bank_addr[4]),
    .bank_row  (bank_row[4])
  );

  fpi_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5]),
    .disp_valid(disp_valid[5]),
    .disp_first(disp_first[5]),
    .disp_data (disp_data[5]),
    .hb_request(hb_request[5]),
    .hb_accept (hb_accept[5]),
    .hb_valid  (hb_valid[5]),
    .hb_first  (hb_first[5]),
    .hb_data   (hb_data[5]),
    .bank_read (bank_read[5]),
    .bank_addr (bank_addr[5]),
    .bank_row  (bank_row[5])
  );

  fpi_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6]),
    .disp_valid(disp_valid[6]),
    .disp_first(disp_first[6]),
    .disp_data (disp_data[6]),
    .hb_request(hb_request[6]),
    .hb_accept (hb_accept[6]),
    .hb_valid  (hb_valid[6]),
    .hb_first  (hb_first[6]),
    .hb_data   (hb_data[6]),
    .bank_read (bank_read[6]),
    .bank_addr (bank_addr[6]),
    .bank_row  (bank_row[6])
  );

  fpi_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7]),
    .disp_valid(disp_valid[7]),
    .disp_first(disp_first[7]),
    .disp_data (disp_data[7]),
    .hb_request(hb_request[7]),
    .hb_accept (hb_accept[7]),
    .hb_valid  (hb_valid[7]),
    .hb_first  (hb_first[7]),
    .hb_data   (hb_data[7]),
    .bank_read (bank_read[7]),
    .bank_addr (bank_addr[7]),
    .bank_row  (bank_row[7])
  );
endmodule
