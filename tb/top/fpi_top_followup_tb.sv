// Top testbench for follow-up grants with one waiting entry

module fpi_top_followup_tb;

  import fpi_pkg::*;

  // Take the sizes from the interface
  localparam int POOL_ENTRIES = 24;
  localparam int LOAD_DEPTH = 4096;
  localparam int QUERY_DEPTH = 8192;
  localparam int RESULT_FRAME = 4;

  // Any cycle without a transfer on a port past this many, with work still pending, is a hang.
  localparam int HANG_CYCLES = 8000;
  localparam longint RUN_CYCLES = 200000;
  localparam int ABORT_ERRORS = 10;

  // A trial sends CONTEXTS queries to the near tile, CONTEXTS to the far tile, one more to the near tile and
  // then enough to the far tile to leave one spare pool entry. A record reaches the result port about 55
  // cycles after its grant, so the last query must be taken well before the first result.
  localparam int TRIALS = 8;
  localparam int FAR_WAITING = POOL_ENTRIES - 2;
  localparam int TRIAL_QUERIES = 2 * CONTEXTS + 1 + FAR_WAITING;
  localparam int SETTLE_CYCLES = 100;
  localparam logic [15:0] TRIAL_TAG = 16'h5000;

  // Connect the ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic s_load_tvalid;
  logic s_load_tready;
  logic [255:0] s_load_tdata;
  logic s_load_tlast;
  logic s_query_tvalid;
  logic s_query_tready;
  logic [63:0] s_query_tdata;
  logic query_tlast;
  logic m_result_tvalid;
  logic m_result_tready;
  logic [255:0] m_result_tdata;
  logic [16:0] m_result_tuser;
  logic m_result_tlast;
  logic status_busy;
  logic status_error;

  // Steer the stimulus
  logic load_hold;
  logic query_hold;
  int unsigned load_gap;
  int unsigned query_gap;
  logic idle_noise;
  logic result_stall;
  int unsigned result_busy;
  logic [31:0] seed;

  // Hold the case images
  logic [31:0] case_counts [0:2];
  logic [256:0] load_image [0:LOAD_DEPTH-1];
  logic [63:0] query_image [0:QUERY_DEPTH-1];
  logic [272:0] expect_image [0:QUERY_DEPTH-1];
  int load_count;
  int query_count;
  int result_count;

  // Keep the run state
  string test;
  real period_ns;
  longint cycle;
  longint last_transfer_cycle;
  int bench_errors;

  // Watch one trial at the ports
  logic watching;
  logic [15:0] near_first_tag;
  logic [15:0] near_last_tag;
  int trial_accepted;
  longint last_accept_cycle;
  int trial_results;
  longint first_result_cycle;
  longint second_result_cycle;
  logic [15:0] first_result_tag;
  logic [15:0] second_result_tag;
  int back_to_back;

  fpi_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_load_tvalid  (s_load_tvalid),
    .s_load_tready  (s_load_tready),
    .s_load_tdata   (s_load_tdata),
    .s_load_tlast   (s_load_tlast),
    .s_query_tvalid (s_query_tvalid),
    .s_query_tready (s_query_tready),
    .s_query_tdata  (s_query_tdata),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata (m_result_tdata),
    .m_result_tuser (m_result_tuser),
    .m_result_tlast (m_result_tlast),
    .status_busy    (status_busy),
    .status_error   (status_error)
  );

  fpi_tb_stream_source #(
    .WIDTH(256),
    .SALT (32'h1D0A_D001)
  ) u_load (
    .clk        (clk),
    .hold       (load_hold),
    .gap_percent(load_gap),
    .idle_noise (idle_noise),
    .seed       (seed),
    .tvalid     (s_load_tvalid),
    .tready     (s_load_tready),
    .tdata      (s_load_tdata),
    .tlast      (s_load_tlast)
  );

  fpi_tb_stream_source #(
    .WIDTH(64),
    .SALT (32'h0C0E_5E11)
  ) u_query (
    .clk        (clk),
    .hold       (query_hold),
    .gap_percent(query_gap),
    .idle_noise (idle_noise),
    .seed       (seed),
    .tvalid     (s_query_tvalid),
    .tready     (s_query_tready),
    .tdata      (s_query_tdata),
    .tlast      (query_tlast)
  );

  fpi_tb_result_sink u_sink (
    .clk          (clk),
    .stall        (result_stall),
    .busy_percent (result_busy),
    .long_permille(0),
    .long_cycles  (0),
    .seed         (seed),
    .tready       (m_result_tready)
  );

  fpi_tb_reference u_reference ();

  fpi_tb_scoreboard u_score (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_load_tvalid  (s_load_tvalid),
    .s_load_tready  (s_load_tready),
    .s_load_tdata   (s_load_tdata),
    .s_load_tlast   (s_load_tlast),
    .s_query_tvalid (s_query_tvalid),
    .s_query_tready (s_query_tready),
    .s_query_tdata  (s_query_tdata),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata (m_result_tdata),
    .m_result_tuser (m_result_tuser),
    .m_result_tlast (m_result_tlast),
    .status_busy    (status_busy),
    .status_error   (status_error)
  );

  // Run the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  end

  // Print the verdict
  task automatic finish_run();
    int total;

    total = u_score.errors + bench_errors;
    $display("summary: %0d queries accepted, %0d results, at most %0d in flight", u_score.accepted, u_score.returned,
             u_score.peak_in_flight);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total);
    end
    $finish;
  endtask

  function automatic void bench_fail(string message);
    bench_errors = bench_errors + 1;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // Count cycles, watch for hangs and abort early
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((s_load_tvalid && s_load_tready) || (s_query_tvalid && s_query_tready) || (m_result_tvalid && m_result_tready)
        || !rst_n) begin
      last_transfer_cycle <= cycle;
    end
    if (cycle - last_transfer_cycle > HANG_CYCLES) begin
      bench_fail($sformatf("no transfer for %0d cycles: %0d queries in flight, %0d queries waiting to be taken",
                           HANG_CYCLES, u_score.outstanding(), u_query.waiting()));
      finish_run();
    end
    if (cycle > RUN_CYCLES) begin
      bench_fail("watchdog: the run took too many cycles");
      finish_run();
    end
    if (u_score.errors + bench_errors >= ABORT_ERRORS) begin
      finish_run();
    end
  end

  // Note the last query taken and the first two results of a trial
  always @(posedge clk) begin
    if (watching) begin
      if (s_query_tvalid && s_query_tready) begin
        trial_accepted = trial_accepted + 1;
        last_accept_cycle = cycle;
      end
      if (m_result_tvalid && m_result_tready) begin
        if (trial_results == 0) begin
          first_result_cycle = cycle;
          first_result_tag = m_result_tuser[15:0];
        end else if (trial_results == 1) begin
          second_result_cycle = cycle;
          second_result_tag = m_result_tuser[15:0];
        end
        trial_results = trial_results + 1;
      end
    end
  end

  // Read the case files
  task automatic read_case(string name);
    string folder;
    int file;

    folder = {"tests/cases/top/", name};
    file = $fopen({folder, "/count.hex"}, "r");
    if (file == 0) begin
      bench_fail({"case ", folder, " is missing"});
      finish_run();
    end
    $fclose(file);
    $readmemh({folder, "/count.hex"}, case_counts);
    load_count = int'(case_counts[0]);
    query_count = int'(case_counts[1]);
    result_count = int'(case_counts[2]);
    if (load_count > LOAD_DEPTH || query_count > QUERY_DEPTH || result_count != query_count || load_count == 0) begin
      bench_fail($sformatf("case %s has %0d load beats, %0d queries and %0d results, which this testbench cannot hold",
                           name, load_count, query_count, result_count));
      finish_run();
    end
    $readmemh({folder, "/load.hex"}, load_image);
    $readmemh({folder, "/query.hex"}, query_image);
    $readmemh({folder, "/expect.hex"}, expect_image);
    $display("cycle %0d: case %s, %0d load beats, %0d queries", cycle, name, load_count, query_count);
  endtask

  // Step to a quarter cycle past the next edge, so that every drive and every look falls inside one cycle
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_results(string what);
    while (u_query.waiting() > 0 || u_score.outstanding() > 0) begin
      tick();
    end
    tick();
    $display("cycle %0d: %s complete, %0d results so far", cycle, what, u_score.returned);
  endtask

  // Reset with a NOP behind it, then load the case and expect its COMMIT to take
  task automatic power_up_and_load();
    rst_n = 1'b0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    wait_cycles(8);
    u_load.push(1'b1, {184'd0, 16'd0, 8'd0, 8'd0, PACKET_NOP, LOAD_MARKER});
    for (int beat = 0; beat < load_count; beat++) begin
      u_load.push(load_image[beat][256], load_image[beat][255:0]);
    end
    load_hold = 1'b0;
    query_hold = 1'b0;
    tick();
    rst_n = 1'b1;
    $display("cycle %0d: power-up reset released", cycle);
    while (u_load.waiting() > 0) begin
      tick();
    end
    tick();
    if (!u_score.committed) begin
      bench_fail("the case leaves the configuration uncommitted");
      finish_run();
    end
    $display("cycle %0d: load taken and committed", cycle);
  endtask

  // Load the reference with the case's stream and check it against the case's results
  function automatic logic reference_ready();
    int mismatches;

    u_reference.begin_load();
    for (int beat = 0; beat < load_count; beat++) begin
      u_reference.take(load_image[beat][256], load_image[beat][255:0]);
    end
    if (!u_reference.well_formed) begin
      bench_fail("the testbench's reference cannot follow the load stream");
      return 1'b0;
    end
    u_reference.collect_points();
    mismatches = 0;
    for (int query = 0; query < query_count; query++) begin
      if (u_reference.result(query_image[query]) !== expect_image[query]) begin
        mismatches = mismatches + 1;
      end
    end
    if (mismatches > 0) begin
      bench_fail($sformatf("the testbench's reference differs from the case on %0d of %0d queries", mismatches,
                           query_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Walk the committed upper tree from the root and give the tile of the query's first leaf, or -1 for an empty leaf
  function automatic int first_tile(logic [63:0] query);
    int heap;
    int depth;
    int axis;
    logic [15:0] descriptor;

    heap = 1;
    depth = 0;
    while (depth < 6 && u_reference.tree_word[heap][1:0] != AXIS_LEAF) begin
      axis = int'(u_reference.tree_word[heap][1:0]);
      heap = 2 * heap + int'(query[COORD_BITS * axis +: COORD_BITS] >= u_reference.tree_word[heap][13:2]);
      depth = depth + 1;
    end
    descriptor = u_reference.tree_word[heap * (1 << (6 - depth))];
    return descriptor[0] ? int'(descriptor[3:1]) : -1;
  endfunction

  // Pick a query of the case whose first leaf lies in the tile, skipping the first few
  function automatic logic [63:0] query_for_tile(int tile, int skip);
    for (int query = 0; query < query_count; query++) begin
      if (first_tile(query_image[query]) == tile) begin
        if (skip == 0) begin
          return query_image[query];
        end
        skip = skip - 1;
      end
    end
    bench_fail($sformatf("no query of the case starts in tile %0d", tile));
    return '0;
  endfunction

  function automatic void send_copies(logic [63:0] query, int count, inout logic [15:0] tag);
    for (int copy = 0; copy < count; copy++) begin
      query[51:36] = tag;
      u_score.add_current(u_reference.result(query));
      u_query.push(1'b1, query);
      tag = tag + 1;
    end
  endfunction

  // Fill the near tile, the far tile and the pool so that the near tile's first record is granted against the
  // last spare entry and its second can only follow as an exchange with the one entry that waits for it. Both
  // records then reach the result port one frame apart.
  task automatic run_trial(int trial, int near_tile, int far_tile, int delay);
    logic [63:0] near_query;
    logic [63:0] far_query;
    logic [15:0] tag;
    int lead;
    int spacing;
    logic near_pair;

    near_query = query_for_tile(near_tile, trial % 2);
    far_query = query_for_tile(far_tile, trial % 2);
    wait_cycles(delay);
    watching = 1'b1;
    trial_accepted = 0;
    trial_results = 0;
    last_accept_cycle = -1;
    first_result_cycle = -1;
    second_result_cycle = -1;

    // Queue the queries in the order they must be taken
    tag = TRIAL_TAG + 16'(trial * 64);
    near_first_tag = tag;
    send_copies(near_query, CONTEXTS, tag);
    send_copies(far_query, CONTEXTS, tag);
    send_copies(near_query, 1, tag);
    near_last_tag = tag - 1;
    send_copies(far_query, FAR_WAITING, tag);
    wait_results($sformatf("trial %0d, near tile %0d, far tile %0d", trial, near_tile, far_tile));
    watching = 1'b0;

    // Check that the pool was filled before the near tile handed back, then judge the first two results
    lead = int'(first_result_cycle - last_accept_cycle);
    spacing = int'(second_result_cycle - first_result_cycle);
    near_pair = first_result_tag >= near_first_tag && first_result_tag <= near_last_tag
                && second_result_tag >= near_first_tag && second_result_tag <= near_last_tag;
    $display("cycle %0d: trial %0d, %0d queries taken, the last %0d cycles before the first result, first two results %04h and %04h %0d cycles apart",
             cycle, trial, trial_accepted, lead, first_result_tag, second_result_tag, spacing);
    if (trial_accepted != TRIAL_QUERIES) begin
      bench_fail($sformatf("trial %0d: %0d queries taken, %0d sent", trial, trial_accepted, TRIAL_QUERIES));
    end else if (lead < SETTLE_CYCLES) begin
      bench_fail($sformatf("trial %0d: the last query was taken only %0d cycles before the first result", trial, lead));
    end else if (!near_pair) begin
      bench_fail($sformatf("trial %0d: the first two results are not both from tile %0d", trial, near_tile));
    end else if (spacing != RESULT_FRAME) begin
      bench_fail($sformatf("trial %0d: tile %0d's first two records came back %0d cycles apart at the result port, not as a follow-up",
                           trial, near_tile, spacing));
    end else begin
      back_to_back = back_to_back + 1;
    end
  endtask

  task automatic run_followup();
    int near_tile;

    read_case("virus");
    power_up_and_load();
    if (!reference_ready()) begin
      return;
    end

    // Step the start of each trial across two result frames. A second record granted 6 or 7 cycles after the
    // first can still leave one frame behind it for some phases of the frame, so every trial must pass.
    for (int trial = 0; trial < TRIALS; trial++) begin
      near_tile = int'((seed + 32'(trial)) % 8);
      run_trial(trial, near_tile, (near_tile + 1 + int'(seed % 7)) % 8, trial);
    end
    if (u_score.returned != u_score.accepted) begin
      bench_fail($sformatf("%0d results for %0d accepted queries", u_score.returned, u_score.accepted));
    end
    $display("cycle %0d: first two records of the near tile one result frame apart in %0d of %0d trials", cycle,
             back_to_back, TRIALS);
    if (back_to_back < TRIALS) begin
      bench_fail($sformatf("the near tile's first two records were one result frame apart in only %0d of %0d trials", back_to_back,
                           TRIALS));
    end
  endtask

  initial begin
    cycle = 0;
    last_transfer_cycle = 0;
    bench_errors = 0;
    watching = 1'b0;
    back_to_back = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    load_gap = 0;
    query_gap = 0;
    idle_noise = 1'b1;
    result_stall = 1'b0;
    result_busy = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "followup";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s, seed %0d", test, seed);

    case (test)
      "followup": begin
        run_followup();
      end
      default: begin
        bench_fail({"unknown test ", test});
      end
    endcase
    finish_run();
  end

endmodule
