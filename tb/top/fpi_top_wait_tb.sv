// Top testbench for waiting queries

module fpi_top_wait_tb;

  import fpi_pkg::*;

  // Take the sizes from the interface
  localparam int POOL_ENTRIES = 24;
  localparam int LOAD_DEPTH = 4096;
  localparam int QUERY_DEPTH = 4096;

  // Any cycle without a transfer on a port past this many, with work still pending, is a hang.
  localparam int HANG_CYCLES = 8000;
  localparam longint RUN_CYCLES = 200000;
  localparam int ABORT_ERRORS = 10;

  // Bound the wait of one leaf visit. With fair choices a query waits for its tile's dispatch behind at most
  // POOL_ENTRIES - 1 other entries, and once its search ends, for the hand-back behind at most CONTEXTS - 1 other
  // contexts, so at most POOL_ENTRIES + CONTEXTS records cross its tile's link, its own included. A busy tile
  // hands back a record at least every 7 cycles (the normal grant spacing), and no search of these cases fetches
  // more than 7 rows, so its fetch port keeps up. The resume walker serves at most POOL_ENTRIES entries ahead,
  // one a cycle, and walks in 8 cycles.
  localparam int RECORD_CYCLES = 7;
  localparam int WALK_CYCLES = POOL_ENTRIES + 8;
  localparam int VISIT_CYCLES = (POOL_ENTRIES + CONTEXTS) * RECORD_CYCLES + WALK_CYCLES;

  // Bound the rest of the wait. A new query waits in the ingress until a completion frees a pool entry, at worst
  // one visit's time, and a completed one behind at most POOL_ENTRIES - 1 others for the result path, which
  // takes one every 4 cycles and delivers it 39 cycles later.
  localparam int ENTRY_CYCLES = VISIT_CYCLES;
  localparam int RESULT_CYCLES = 4 * POOL_ENTRIES + 39;

  // Bound the later queries that pass a query. They get ahead of it in the waits above, and in one visit at most
  // the other pool entries and the other contexts of its tile can.
  localparam int VISIT_PASSES = POOL_ENTRIES + CONTEXTS - 2;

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
  logic [31:0] visit_image [0:QUERY_DEPTH-1];
  string case_name;
  int load_count;
  int query_count;
  int result_count;

  // Keep the run state
  string test;
  real period_ns;
  longint cycle;
  longint last_transfer_cycle;
  int bench_errors;

  // Follow every query from its acceptance to its result
  logic watching;
  int visits [int];
  longint accept_cycle [int];
  int accept_order [int];
  int passed_by [int];
  int waits [int];
  int passes [int];
  int accepted_count;
  int finished_count;
  int worst_wait;
  int worst_wait_tag;
  int worst_passes;
  int worst_passes_tag;
  real closest_wait;
  int closest_wait_tag;
  real closest_passes;
  int closest_passes_tag;
  int wait_misses;
  int pass_misses;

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

  // Give the bounds of a query with the given leaf visits
  function automatic int wait_bound(int count);
    return ENTRY_CYCLES + count * VISIT_CYCLES + RESULT_CYCLES;
  endfunction

  function automatic int pass_bound(int count);
    return count * VISIT_PASSES;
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

  // Time each query, and count the later queries whose results leave before its own
  always @(posedge clk) begin
    if (watching && rst_n) begin
      if (m_result_tvalid && m_result_tready) begin
        int tag;
        int waited;

        tag = int'(m_result_tuser[15:0]);
        if (accept_cycle.exists(tag)) begin
          foreach (accept_cycle[other]) begin
            if (accept_order[other] < accept_order[tag]) begin
              passed_by[other] = passed_by[other] + 1;
            end
          end
          waited = int'(cycle - accept_cycle[tag]);
          finished_count = finished_count + 1;
          if (waited > worst_wait) begin
            worst_wait = waited;
            worst_wait_tag = tag;
          end
          if (passed_by[tag] > worst_passes) begin
            worst_passes = passed_by[tag];
            worst_passes_tag = tag;
          end
          if (real'(waited) / real'(wait_bound(visits[tag])) > closest_wait) begin
            closest_wait = real'(waited) / real'(wait_bound(visits[tag]));
            closest_wait_tag = tag;
          end
          if (real'(passed_by[tag]) / real'(pass_bound(visits[tag])) > closest_passes) begin
            closest_passes = real'(passed_by[tag]) / real'(pass_bound(visits[tag]));
            closest_passes_tag = tag;
          end
          waits[tag] = waited;
          passes[tag] = passed_by[tag];
          if (waited > wait_bound(visits[tag])) begin
            wait_misses = wait_misses + 1;
            if (wait_misses <= 3) begin
              bench_fail($sformatf("query %04h with %0d leaf visits waited %0d cycles for its result, above %0d",
                                   tag, visits[tag], waited, wait_bound(visits[tag])));
            end
          end
          if (passed_by[tag] > pass_bound(visits[tag])) begin
            pass_misses = pass_misses + 1;
            if (pass_misses <= 3) begin
              bench_fail($sformatf("query %04h with %0d leaf visits was passed by %0d later queries, above %0d",
                                   tag, visits[tag], passed_by[tag], pass_bound(visits[tag])));
            end
          end
          accept_cycle.delete(tag);
          accept_order.delete(tag);
          passed_by.delete(tag);
        end
      end
      if (s_query_tvalid && s_query_tready) begin
        int tag;

        tag = int'(s_query_tdata[51:36]);
        accept_cycle[tag] = cycle;
        accept_order[tag] = accepted_count;
        passed_by[tag] = 0;
        accepted_count = accepted_count + 1;
      end
    end
  end

  // Read the case files
  task automatic read_case(string name);
    string folder;
    int file;

    folder = {"tests/cases/top/", name};
    file = $fopen({folder, "/visits.hex"}, "r");
    if (file == 0) begin
      bench_fail({"case ", folder, " is missing or has no visits.hex"});
      finish_run();
    end
    $fclose(file);
    case_counts[0] = '1;
    case_counts[1] = '1;
    case_counts[2] = '1;
    $readmemh({folder, "/count.hex"}, case_counts);
    load_count = int'(case_counts[0]);
    query_count = int'(case_counts[1]);
    result_count = int'(case_counts[2]);
    if (load_count > LOAD_DEPTH || query_count > QUERY_DEPTH || result_count != query_count || load_count == 0
        || query_count == 0) begin
      bench_fail($sformatf("case %s has %0d load beats, %0d queries and %0d results, which this testbench cannot hold",
                           name, load_count, query_count, result_count));
      finish_run();
    end
    for (int query = 0; query < query_count; query++) begin
      visit_image[query] = 'x;
    end
    $readmemh({folder, "/load.hex"}, load_image);
    $readmemh({folder, "/query.hex"}, query_image);
    $readmemh({folder, "/expect.hex"}, expect_image);
    $readmemh({folder, "/visits.hex"}, visit_image);
    for (int query = 0; query < query_count; query++) begin
      if ($isunknown(visit_image[query]) || visit_image[query] == 0) begin
        bench_fail($sformatf("case %s: query %0d has no leaf visit count", name, query));
        finish_run();
      end
      visits[int'(query_image[query][51:36])] = int'(visit_image[query]);
    end
    case_name = name;
    $display("cycle %0d: case %s, %0d load beats, %0d queries", cycle, name, load_count, query_count);
  endtask

  // Stage the expected results for the COMMIT
  task automatic stage_case();
    u_score.clear_stage();
    for (int line = 0; line < result_count; line++) begin
      u_score.stage(expect_image[line]);
    end
    for (int query = 0; query < query_count; query++) begin
      if (!u_score.staged.exists(int'(query_image[query][51:36]))) begin
        bench_fail($sformatf("case %s: query %0d has no expected result", case_name, query));
      end
    end
  endtask

  // Step to a quarter cycle past the next edge, so that every drive and every look falls inside one cycle
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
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

  // Offer the case's queries in every cycle, in an order drawn from the seed, and take every result at once
  task automatic run_stream(string name);
    int order [];
    logic [31:0] draw;
    longint first_cycle;

    read_case(name);
    stage_case();
    power_up_and_load();
    order = new[query_count];
    for (int query = 0; query < query_count; query++) begin
      order[query] = query;
    end
    draw = seed ^ 32'h3C6E_F372;
    for (int query = query_count - 1; query > 0; query--) begin
      int other;
      int swap;

      draw = draw == 0 ? 32'h1 : draw;
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      other = int'(draw % 32'(query + 1));
      swap = order[query];
      order[query] = order[other];
      order[other] = swap;
    end

    watching = 1'b1;
    first_cycle = cycle;
    for (int query = 0; query < query_count; query++) begin
      u_query.push(1'b1, query_image[order[query]]);
    end
    while (u_query.waiting() > 0 || u_score.outstanding() > 0) begin
      tick();
    end
    tick();
    watching = 1'b0;
    $display("cycle %0d: %0d queries of %s answered in %0d cycles", cycle, finished_count, name, cycle - first_cycle);

    // Expect one result for every accepted query
    if (u_score.accepted != query_count || u_score.returned != u_score.accepted || finished_count != accepted_count
        || accept_cycle.num() != 0) begin
      bench_fail($sformatf("%0d queries sent, %0d accepted, %0d results, %0d still without a result", query_count,
                           u_score.accepted, u_score.returned, accept_cycle.num()));
    end
    $display("query %04h with %0d leaf visits waited longest, %0d cycles against a bound of %0d", worst_wait_tag,
             visits[worst_wait_tag], worst_wait, wait_bound(visits[worst_wait_tag]));
    $display("query %04h with %0d leaf visits was passed most, by %0d later queries against a bound of %0d",
             worst_passes_tag, visits[worst_passes_tag], worst_passes, pass_bound(visits[worst_passes_tag]));
    $display("closest to the bounds: query %04h waited %0d of %0d cycles, query %04h was passed by %0d of %0d",
             closest_wait_tag, waits[closest_wait_tag], wait_bound(visits[closest_wait_tag]), closest_passes_tag,
             passes[closest_passes_tag], pass_bound(visits[closest_passes_tag]));
    $display("wait: worst %0d cycles, passed by at most %0d later queries", worst_wait, worst_passes);
    if (wait_misses > 0 || pass_misses > 0) begin
      bench_fail($sformatf("%0d queries waited too long and %0d were passed by too many later queries", wait_misses,
                           pass_misses));
    end
  endtask

  initial begin
    cycle = 0;
    last_transfer_cycle = 0;
    bench_errors = 0;
    watching = 1'b0;
    accepted_count = 0;
    finished_count = 0;
    worst_wait = 0;
    worst_wait_tag = 0;
    worst_passes = 0;
    worst_passes_tag = 0;
    closest_wait = 0.0;
    closest_wait_tag = 0;
    closest_passes = 0.0;
    closest_passes_tag = 0;
    wait_misses = 0;
    pass_misses = 0;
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
      test = "one_tile";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s, seed %0d", test, seed);

    case (test)
      "one_tile": begin
        run_stream("wait_one_tile");
      end
      "one_point": begin
        run_stream("wait_one_point");
      end
      default: begin
        bench_fail({"unknown test ", test});
      end
    endcase
    finish_run();
  end

endmodule
