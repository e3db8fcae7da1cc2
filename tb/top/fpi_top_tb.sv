// Agadir-FPI top testbench

module fpi_top_tb;

  import fpi_pkg::*;

  // Take the sizes from the interface
  localparam int POOL_ENTRIES = 24;
  localparam int LOAD_DEPTH = 4096;
  localparam int QUERY_DEPTH = 8192;

  // Any cycle without a transfer on a port past this many, with work still pending, is a hang.
  localparam int HANG_CYCLES = 8000;
  localparam longint RUN_CYCLES = 400000;
  localparam int ABORT_ERRORS = 10;

  // Bounds of the power-virus run at the ports
  localparam int VIRUS_CYCLES = 2000;
  localparam real VIRUS_WEIGHT_BUSY = 0.95;
  localparam int RESULT_FRAME = 4;
  localparam int COORDINATE_BITS = 36;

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
  int unsigned result_long_permille;
  int unsigned result_long_cycles;
  logic [31:0] seed;

  // Hold the case images
  logic [31:0] case_counts [0:2];
  logic [256:0] load_image [0:LOAD_DEPTH-1];
  logic [63:0] query_image [0:QUERY_DEPTH-1];
  logic [272:0] expect_image [0:QUERY_DEPTH-1];
  string case_name;
  int load_count;
  int query_count;
  int result_count;
  int next_query;

  // Keep the run state
  string test;
  real period_ns;
  longint cycle;
  longint last_transfer_cycle;
  int bench_errors;
  logic watch_virus;
  logic virus_filled;
  logic virus_window;
  longint virus_first_cycle;
  longint virus_last_cycle;
  realtime virus_start;
  realtime virus_end;
  int virus_results;
  int virus_queries;
  int virus_stalls;
  int virus_least_in_flight;
  longint virus_toggles;
  logic [COORDINATE_BITS-1:0] virus_toggled;
  logic [COORDINATE_BITS-1:0] virus_last_query;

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
    .long_permille(result_long_permille),
    .long_cycles  (result_long_cycles),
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
    $display("summary: %0d queries accepted, %0d results, %0d discarded by resets, at most %0d in flight",
             u_score.accepted, u_score.returned, u_score.discarded_count, u_score.peak_in_flight);
    $display("summary: %0d load beats, %0d load faults, %0d commits, %0d resets", u_score.load_taken, u_score.load_faults,
             u_score.commits, u_score.resets);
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
      bench_fail($sformatf("no transfer for %0d cycles: %0d queries in flight, %0d load beats and %0d queries waiting to be taken",
                           HANG_CYCLES, u_score.outstanding(), u_load.waiting(), u_query.waiting()));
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

  // Open the power-virus window at the first result once enough queries are in flight to fill the pool and every
  // context, and close it when the last query is taken, so that every unit works in steady state inside it
  always @(posedge clk) begin
    if (watch_virus) begin
      virus_filled = virus_filled || u_score.outstanding() >= POOL_ENTRIES + 8 * CONTEXTS;
      if (virus_filled && virus_first_cycle < 0 && m_result_tvalid && m_result_tready) begin
        virus_window = 1'b1;
        virus_first_cycle = cycle;
        virus_start = $realtime;
        virus_least_in_flight = u_score.outstanding();
      end
      if (virus_window) begin
        virus_last_cycle = cycle;
        virus_end = $realtime;
        if (u_score.outstanding() < virus_least_in_flight) begin
          virus_least_in_flight = u_score.outstanding();
        end
        virus_results = virus_results + int'(m_result_tvalid && m_result_tready);
        virus_stalls = virus_stalls + int'(m_result_tvalid && !m_result_tready);
        if (s_query_tvalid && s_query_tready) begin
          virus_queries = virus_queries + 1;
          virus_toggles = virus_toggles + $countones(s_query_tdata[COORDINATE_BITS-1:0] ^ virus_last_query);
          virus_toggled = virus_toggled | (s_query_tdata[COORDINATE_BITS-1:0] ^ virus_last_query);
          virus_window = u_query.waiting() > 1;
        end
      end
      if (s_query_tvalid && s_query_tready) begin
        virus_last_query = s_query_tdata[COORDINATE_BITS-1:0];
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
    case_counts[0] = '1;
    case_counts[1] = '1;
    case_counts[2] = '1;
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
    if (query_count > 0) begin
      $readmemh({folder, "/query.hex"}, query_image);
      $readmemh({folder, "/expect.hex"}, expect_image);
    end
    case_name = name;
    next_query = 0;
    $display("cycle %0d: case %s, %0d load beats, %0d queries", cycle, name, load_count, query_count);
  endtask

  // Stage the expected results for the next COMMIT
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

  function automatic logic [255:0] header(logic [7:0] kind, logic [7:0] target, logic [7:0] start, logic [15:0] length);
    logic [255:0] beat;

    beat = '0;
    beat[31:0] = LOAD_MARKER;
    beat[39:32] = kind;
    beat[47:40] = target;
    beat[55:48] = start;
    beat[71:56] = length;
    return beat;
  endfunction

  function automatic void send_load(int first, int last);
    for (int beat = first; beat < last; beat++) begin
      u_load.push(load_image[beat][256], load_image[beat][255:0]);
    end
  endfunction

  function automatic void send_control(logic [7:0] kind);
    u_load.push(1'b1, header(kind, 8'd0, 8'd0, 16'd0));
  endfunction

  function automatic void send_restart();
    send_control(PACKET_NOP);
    send_control(PACKET_BEGIN);
    send_control(PACKET_COMMIT);
  endfunction

  function automatic void send_queries(int count);
    for (int query = 0; query < count && next_query < query_count; query++) begin
      u_query.push(1'b1, query_image[next_query]);
      next_query = next_query + 1;
    end
  endfunction

  // Step to a quarter cycle past the next edge, so that every drive and every look falls inside one cycle
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // Wait for the streams
  task automatic wait_load_taken(string what);
    while (u_load.waiting() > 0) begin
      tick();
    end
    tick();
    $display("cycle %0d: %s taken, committed %b", cycle, what, u_score.committed);
  endtask

  task automatic wait_results(string what);
    while (u_query.waiting() > 0 || u_score.outstanding() > 0) begin
      tick();
    end
    tick();
    $display("cycle %0d: %s complete, %0d results so far", cycle, what, u_score.returned);
  endtask

  task automatic wait_in_flight(int count);
    while (u_score.outstanding() < count && (u_query.waiting() > 0 || u_score.outstanding() > 0)) begin
      tick();
    end
    if (u_score.outstanding() < count) begin
      bench_fail($sformatf("testbench: only %0d queries in flight, %0d wanted", u_score.outstanding(), count));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // Set the traffic
  task automatic set_traffic(int unsigned gap, int unsigned busy, int unsigned long_permille, int unsigned long_cycles);
    load_gap = gap;
    query_gap = gap;
    result_busy = busy;
    result_long_permille = long_permille;
    result_long_cycles = long_cycles;
  endtask

  // Hold rst_n low for the given count of cycles, from the next. Software then sends NOP, BEGIN and COMMIT.
  // With exact set, both sources start their offers in the first cycle after the reset, else whatever they
  // offer stays offered through it. With restart set, the load source drops the rest of its packet.
  task automatic reset_block(int cycles, logic exact, logic restart, string what);
    int unsigned load_gap_before;
    int unsigned query_gap_before;

    if (restart && cycles < 2) begin
      bench_fail("testbench: a restarting reset needs two cycles");
    end
    tick();
    $display("cycle %0d: reset %s, %0d cycles, %0d queries in flight", cycle, what, cycles, u_score.outstanding());
    load_gap_before = load_gap;
    query_gap_before = query_gap;
    load_gap = 0;
    query_gap = 0;
    rst_n = 1'b0;
    if (exact || restart) begin
      load_hold = 1'b1;
      query_hold = exact;
    end
    if (restart) begin
      u_load.flush();
    end else begin
      send_restart();
    end
    wait_cycles(cycles - 1);

    // Use the last cycle of the reset
    if (restart) begin
      send_restart();
    end
    if (exact) begin
      send_queries(4);
    end
    load_hold = 1'b0;
    query_hold = 1'b0;
    tick();
    rst_n = 1'b1;
    if (!s_load_tvalid || !s_query_tvalid) begin
      bench_fail("testbench: no load beat and query offered in the first cycle after the reset");
    end
    load_gap = load_gap_before;
    query_gap = query_gap_before;
  endtask

  // The first reset, with a NOP unless the case's own first packet meets RESYNC, and optionally queries
  // offered in the first cycle after it
  task automatic power_up(logic with_queries, logic with_nop = 1'b1);
    rst_n = 1'b0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    wait_cycles(8);
    if (with_nop) begin
      send_control(PACKET_NOP);
    end
    if (with_queries) begin
      send_queries(4);
    end
    load_hold = 1'b0;
    query_hold = 1'b0;
    tick();
    rst_n = 1'b1;
    $display("cycle %0d: power-up reset released", cycle);
  endtask

  task automatic expect_committed();
    if (!u_score.committed) begin
      bench_fail($sformatf("case %s leaves the configuration uncommitted", case_name));
      finish_run();
    end
  endtask

  // Run one case from load to the last result
  task automatic run_case(string name);
    int unsigned returned_before;

    read_case(name);
    stage_case();
    returned_before = u_score.returned;
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();
    send_queries(query_count);
    wait_results({name, " queries"});
    if (u_score.returned - returned_before != result_count) begin
      bench_fail($sformatf("case %s: %0d results, expected %0d", name, u_score.returned - returned_before, result_count));
    end
  endtask

  // Hold every result until the block stops taking queries or holds enough to fill the pool and every context
  task automatic stall_until_full(int unsigned quiet_cycles, int unsigned hold_cycles);
    longint last_accept;
    int unsigned accepted_before;

    result_stall = 1'b1;
    last_accept = cycle;
    accepted_before = u_score.accepted;
    while (u_score.outstanding() < POOL_ENTRIES + 8 * CONTEXTS && cycle - last_accept < quiet_cycles && u_query.waiting() > 0) begin
      tick();
      if (u_score.accepted != accepted_before) begin
        accepted_before = u_score.accepted;
        last_accept = cycle;
      end
    end
    $display("cycle %0d: results held, %0d queries in flight, %0d are enough to fill the pool and every context",
             cycle, u_score.outstanding(), POOL_ENTRIES + 8 * CONTEXTS);
    wait_cycles(hold_cycles);
    result_stall = 1'b0;
  endtask

  // Run one case with its queries held behind a full stall first
  task automatic run_case_stalled(string name);
    read_case(name);
    stage_case();
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();
    send_queries(query_count);
    stall_until_full(300, 100);
    wait_results({name, " queries after a full stall"});
  endtask

  // Run one case in bursts of random size, each drained before the next, so that searches end alone in a tile
  task automatic run_case_in_bursts(string name, int largest);
    logic [31:0] draw;

    read_case(name);
    stage_case();
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();
    draw = seed ^ 32'h2545_F491;
    while (next_query < query_count) begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      send_queries(1 + int'(draw % largest));
      while (u_query.waiting() > 0 || u_score.outstanding() > 0) begin
        tick();
      end
    end
    wait_results({name, " queries in bursts"});
  endtask

  // Check the reference against the case, then ask queries on and beside the splits of the committed tree
  task automatic run_split_queries(int most);
    int mismatches;
    int items;
    int step;
    int unsigned returned_before;
    logic [15:0] tag;

    u_reference.begin_load();
    for (int beat = 0; beat < load_count; beat++) begin
      u_reference.take(load_image[beat][256], load_image[beat][255:0]);
    end
    if (!u_reference.well_formed) begin
      bench_fail($sformatf("case %s: the testbench's reference cannot follow its load stream", case_name));
      return;
    end
    u_reference.collect_points();
    u_reference.collect_upper_splits();
    mismatches = 0;
    for (int query = 0; query < query_count; query++) begin
      if (u_reference.result(query_image[query]) !== expect_image[query]) begin
        mismatches = mismatches + 1;
      end
    end
    if (mismatches > 0) begin
      bench_fail($sformatf("case %s: the testbench's reference differs from the case on %0d of %0d queries",
                           case_name, mismatches, query_count));
      return;
    end

    items = u_reference.split_axis.size();
    step = items > most ? (items + most - 1) / most : 1;
    tag = 16'hC000;
    returned_before = u_score.returned;
    for (int item = 0; item < items; item += step) begin
      for (int offset = -1; offset <= 1; offset++) begin
        int coordinate [0:2];
        logic [63:0] query;

        coordinate[0] = u_reference.split_point[item].x;
        coordinate[1] = u_reference.split_point[item].y;
        coordinate[2] = u_reference.split_point[item].z;
        if (offset <= 0) begin
          coordinate[u_reference.split_axis[item]] = u_reference.split_value[item] + offset;
        end
        if (coordinate[u_reference.split_axis[item]] < 0) begin
          continue;
        end
        query = '0;
        query[11:0] = 12'(coordinate[0]);
        query[23:12] = 12'(coordinate[1]);
        query[35:24] = 12'(coordinate[2]);
        query[51:36] = tag;
        u_score.add_current(u_reference.result(query));
        u_query.push(1'b1, query);
        tag = tag + 1;
      end
    end
    $display("cycle %0d: %0d queries on and beside %0d of the %0d splits of %s, over %0d points", cycle,
             int'(tag - 16'hC000), (items + step - 1) / step, items, case_name, u_reference.point_count);
    wait_results({case_name, " split queries"});
    if (u_score.returned - returned_before != int'(tag - 16'hC000)) begin
      bench_fail("split queries without results");
    end
  endtask

  // Measure the sustained rate on a spatially ordered scan
  task automatic run_workload();
    longint cycles;
    real cycles_per_result;

    set_traffic(0, 0, 0, 0);
    read_case("sustained");
    stage_case();
    power_up(1'b0);
    send_load(0, load_count);
    wait_load_taken("sustained load");
    expect_committed();
    u_score.restart_timing();
    send_queries(query_count);
    wait_results("sustained queries");
    if (u_score.returned != result_count) begin
      bench_fail($sformatf("%0d results, expected %0d", u_score.returned, result_count));
    end
    cycles = u_score.last_result_cycle - u_score.first_query_cycle + 1;
    cycles_per_result = real'(cycles) / real'(result_count);
    $display("%0d results in %0d cycles from the first query taken to the last result", result_count, cycles);
    $display("rate at 8 contexts: %0.3f cycles a result", cycles_per_result * CONTEXTS / 8.0);
    $display("FIGURE cycles_per_result %0.4f", cycles_per_result);
    $display("FIGURE contexts %0d", CONTEXTS);
  endtask

  // Keep every tile fetching with all contexts live and the weight unit busy, and measure it at the ports
  task automatic run_virus();
    longint window;
    real weight_busy;
    real toggles;

    set_traffic(0, 0, 0, 0);
    read_case("virus");
    stage_case();
    power_up(1'b0);
    send_load(0, load_count);
    wait_load_taken("virus load");
    expect_committed();
    virus_first_cycle = -1;
    virus_last_cycle = -1;
    watch_virus = 1'b1;
    send_queries(query_count);
    wait_results("virus queries");
    watch_virus = 1'b0;
    if (virus_first_cycle < 0 || virus_queries < 2) begin
      bench_fail($sformatf("never %0d queries in flight with results leaving, so the pool and contexts were never all full",
                           POOL_ENTRIES + 8 * CONTEXTS));
      return;
    end

    // Report the window, which the power check reads
    window = virus_last_cycle - virus_first_cycle + 1;
    weight_busy = real'(RESULT_FRAME * virus_results) / real'(window);
    toggles = real'(virus_toggles) / real'(virus_queries);
    $display("full load from cycle %0d to %0d (%0d cycles): %0d results, %0d queries taken, at least %0d in flight",
             virus_first_cycle, virus_last_cycle, window, virus_results, virus_queries, virus_least_in_flight);
    $display("FIGURE virus_start_ns %0.1f", virus_start);
    $display("FIGURE virus_end_ns %0.1f", virus_end);
    $display("FIGURE virus_cycles %0d", window);
    $display("FIGURE virus_weight_busy %0.4f", weight_busy);
    $display("FIGURE virus_least_in_flight %0d", virus_least_in_flight);
    $display("FIGURE virus_query_bits_toggled %0d", $countones(virus_toggled));
    $display("FIGURE virus_query_toggles %0.2f", toggles);

    // Hold the window to the bounds
    if (window < VIRUS_CYCLES) begin
      bench_fail($sformatf("full load lasted %0d cycles, fewer than %0d", window, VIRUS_CYCLES));
    end
    if (weight_busy < VIRUS_WEIGHT_BUSY) begin
      bench_fail($sformatf("weight unit busy in %0.4f of the window, below %0.2f", weight_busy, VIRUS_WEIGHT_BUSY));
    end
    if (virus_least_in_flight < 8 * CONTEXTS) begin
      bench_fail($sformatf("only %0d queries in flight inside the window, fewer than the %0d contexts",
                           virus_least_in_flight, 8 * CONTEXTS));
    end
    if (virus_toggled != '1) begin
      bench_fail($sformatf("query coordinate bits %b never toggled inside the window", ~virus_toggled));
    end
    if (virus_stalls > 0) begin
      bench_fail($sformatf("%0d cycles of result backpressure inside the window", virus_stalls));
    end
  endtask

  // Reset while idle, in mid-traffic and for one cycle
  task automatic run_resets(string name);
    int share;

    read_case(name);
    stage_case();
    share = query_count / 6;
    set_traffic(20, 20, 0, 0);
    power_up(1'b1);
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();
    send_queries(share - 4);
    wait_results("first share");

    // Reset while idle
    reset_block(4, 1'b1, 1'b0, "while idle");
    wait_load_taken("restart");
    send_queries(share - 4);
    wait_results("second share");

    // Reset with queries in flight and a result held off
    send_queries(2 * share);
    wait_in_flight(3 * POOL_ENTRIES / 2);
    result_stall = 1'b1;
    wait_cycles(20);
    reset_block(3, 1'b0, 1'b0, "with queries in flight and a result held");
    result_stall = 1'b0;
    wait_load_taken("restart");
    wait_results("third share");

    // Reset for one cycle
    send_queries(query_count);
    wait_in_flight(POOL_ENTRIES);
    reset_block(1, 1'b0, 1'b0, "for one cycle with queries in flight");
    wait_load_taken("restart");
    wait_results("last share");
    if (u_score.resets != 4) begin
      bench_fail($sformatf("%0d resets seen, expected 4", u_score.resets));
    end
    if (u_score.returned + u_score.discarded_count != query_count) begin
      bench_fail($sformatf("%0d results and %0d discarded queries for %0d queries", u_score.returned,
                           u_score.discarded_count, query_count));
    end
  endtask

  // A FEATURE packet to rows that the case never reads, whose payload looks like packet headers. A load unit
  // that lost its place after a reset would take the rest as BANK packets into rows that queries read.
  task automatic send_decoy_packet(int length);
    logic written [0:1023];
    int macro;
    int start;
    int free_run;
    int header_at;

    for (int row = 0; row < 1024; row++) begin
      written[row] = 1'b0;
    end
    header_at = 0;
    while (header_at < load_count) begin
      logic [255:0] beat;
      int count;

      beat = load_image[header_at][255:0];
      count = int'(beat[71:56]);
      if (beat[39:32] == PACKET_FEATURE) begin
        for (int row = 0; row < count; row++) begin
          written[(int'(beat[47:40]) * 256 + int'(beat[55:48]) + row) % 1024] = 1'b1;
        end
      end
      header_at = header_at + 1 + count;
    end
    macro = -1;
    start = 0;
    free_run = 0;
    for (int row = 0; row < 1024 && macro < 0; row++) begin
      if (written[row]) begin
        free_run = 0;
      end else if (row % 256 == 0) begin
        free_run = 1;
      end else begin
        free_run = free_run + 1;
      end
      if (free_run == length) begin
        macro = row / 256;
        start = row % 256 - length + 1;
      end
    end
    if (macro < 0) begin
      bench_fail($sformatf("case %s leaves no %0d free feature rows for the decoy packet", case_name, length));
      finish_run();
    end
    $display("cycle %0d: decoy FEATURE packet to macro %0d rows %0d to %0d", cycle, macro, start, start + length - 1);
    u_load.push(1'b0, header(PACKET_FEATURE, 8'(macro), 8'(start), 16'(length)));
    for (int beat = 0; beat < length - 1; beat++) begin
      u_load.push(1'b0, header(PACKET_BANK, 8'(beat % 8), 8'd0, 16'(length - 1 - beat)));
    end
    u_load.push(1'b1, header(PACKET_COMMIT, 8'd0, 8'd0, 16'd0));
  endtask

  // Reset in the middle of a load packet
  task automatic run_reset_load(string name);
    int third;
    int unsigned taken;

    read_case(name);
    stage_case();
    third = query_count / 3;
    set_traffic(10, 10, 0, 0);
    power_up(1'b0);
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();
    send_queries(third);
    wait_results("first third");

    // Let the source go on with the rest of the packet
    taken = u_load.sent;
    send_decoy_packet(24);
    while (u_load.sent < taken + 10) begin
      tick();
    end
    send_queries(third);
    reset_block(3, 1'b0, 1'b0, "at beat 10 of a load packet, source continues");
    wait_load_taken("rest of the packet and restart");
    expect_committed();
    wait_results("second third");

    // Let the source restart at a header
    taken = u_load.sent;
    send_decoy_packet(24);
    while (u_load.sent < taken + 10) begin
      tick();
    end
    reset_block(4, 1'b1, 1'b1, "at beat 10 of a load packet, source restarts");
    wait_load_taken("restart");
    expect_committed();
    send_queries(query_count);
    wait_results("last third");
    if (u_score.load_faults != 0) begin
      bench_fail($sformatf("%0d load faults counted where none was sent", u_score.load_faults));
    end
  endtask

  // Load between, against and under queries
  task automatic run_frames();
    int half;
    logic shared_tags;
    int old_count;
    int unsigned load_waits_before;
    int unsigned load_waits;
    logic [63:0] old_queries [$];

    set_traffic(15, 15, 0, 0);
    read_case("frames");
    stage_case();
    power_up(1'b0);
    send_load(0, load_count);
    wait_load_taken("frames load");
    expect_committed();
    half = query_count / 2;
    send_queries(half);
    wait_in_flight(POOL_ENTRIES);
    for (int query = next_query; query < query_count; query++) begin
      old_queries.push_back(query_image[query]);
    end
    old_count = query_count;

    read_case("frames2");
    stage_case();
    load_waits_before = u_score.load_waits;
    shared_tags = 1'b1;
    foreach (old_queries[query]) begin
      shared_tags &= u_score.staged.exists(int'(old_queries[query][51:36]));
    end

    if (shared_tags) begin
      // Run the old stream through the reload, so queries meet the load in every phase
      $display("cycle %0d: reload with the old query stream running", cycle);
      foreach (old_queries[query]) begin
        u_query.push(1'b1, old_queries[query]);
      end
      wait_cycles(7);
      send_load(0, load_count);
    end else begin
      // Make the first new query and the first load beat valid in the same cycle
      while (u_query.waiting() > 0 || s_query_tvalid) begin
        tick();
      end
      $display("cycle %0d: reload with the new query stream offered against its first beat", cycle);
      load_gap = 0;
      query_gap = 0;
      send_load(0, load_count);
      send_queries(query_count);
      tick();
      if (!(s_load_tvalid && s_query_tvalid)) begin
        bench_fail("testbench: first load beat and query not offered together");
      end
      set_traffic(15, 15, 0, 0);
    end

    // A NOP right behind the COMMIT clears the commit again, so no query may pass until the next one
    while (u_load.waiting() > 1) begin
      tick();
    end
    load_gap = 0;
    send_control(PACKET_NOP);
    wait_load_taken("frames2 load and a NOP behind its COMMIT");
    load_waits = u_score.load_waits - load_waits_before;
    $display("the drained block kept load beats waiting for %0d cycles of the %0d-beat reload", load_waits, load_count + 1);
    if (load_waits > load_count / 4 + 16) begin
      bench_fail($sformatf("the reload took %0d cycles beyond its beats after the block drained", load_waits));
    end
    wait_cycles(40);
    send_control(PACKET_BEGIN);
    send_control(PACKET_COMMIT);
    load_gap = 15;
    wait_load_taken("second COMMIT");
    expect_committed();
    wait_results("frames2 queries");
    if (u_score.in_flight.num() != 0 || u_score.returned != u_score.accepted) begin
      bench_fail("queries left without results");
    end
  endtask

  // Fill the pool and every context under a long stall, then drain under random long stalls
  task automatic run_backpressure(string name);
    read_case(name);
    stage_case();
    set_traffic(0, 0, 0, 0);
    power_up(1'b0);
    send_load(0, load_count);
    wait_load_taken({name, " load"});
    expect_committed();

    for (int round = 0; round < 2; round++) begin
      send_queries(query_count / 2);
      stall_until_full(1000, 300);
      set_traffic(0, 30, 4, 300);
      wait_results("drain");
      set_traffic(0, 0, 0, 0);
    end
  endtask

  initial begin
    cycle = 0;
    last_transfer_cycle = 0;
    bench_errors = 0;
    watch_virus = 1'b0;
    virus_filled = 1'b0;
    virus_window = 1'b0;
    virus_first_cycle = -1;
    virus_last_cycle = -1;
    virus_results = 0;
    virus_queries = 0;
    virus_stalls = 0;
    virus_least_in_flight = 0;
    virus_toggles = 0;
    virus_toggled = '0;
    virus_last_query = '0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    idle_noise = 1'b0;
    result_stall = 1'b0;
    set_traffic(0, 0, 0, 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload": begin
        run_workload();
      end
      "virus": begin
        run_virus();
      end
      "resets": begin
        idle_noise = 1'b1;
        run_resets("uniform");
      end
      "reset_load": begin
        idle_noise = 1'b1;
        run_reset_load("n256");
      end
      "frames": begin
        idle_noise = 1'b1;
        run_frames();
      end
      "malformed": begin
        idle_noise = 1'b1;
        set_traffic(10, 25, 2, 60);
        power_up(1'b0, 1'b0);
        run_case("resync");
        run_case("limits");
        run_case("malformed_banks");
        run_case_stalled("malformed_banks");
        run_case_in_bursts("malformed_banks", 12);
        run_case("packets");
      end
      "small": begin
        idle_noise = 1'b1;
        set_traffic(20, 30, 2, 40);
        power_up(1'b0);
        run_case("n64");
        run_case_in_bursts("n256", 40);
        run_split_queries(150);
        run_case("few");
        run_case("few1");
        run_case("empty");
        run_case_stalled("duplicates");
        run_split_queries(100);
        run_case("leaf_depths");
        run_split_queries(100);
      end
      "shapes": begin
        idle_noise = 1'b1;
        set_traffic(5, 10, 1, 100);
        power_up(1'b0);
        run_case("onpoint");
        run_case_in_bursts("onetile", 24);
        run_case("uniform");
        run_split_queries(250);
        run_case_stalled("clustered");
        run_split_queries(250);
        run_case_in_bursts("duplicates", 30);
      end
      "stalls": begin
        idle_noise = 1'b1;
        set_traffic(0, 40, 3, 200);
        power_up(1'b0);
        run_case("sustained");
        run_split_queries(250);
      end
      "backpressure": begin
        idle_noise = 1'b1;
        run_backpressure("virus");
        run_case_in_bursts("virus", 72);
      end
      default: begin
        bench_fail({"unknown test ", test});
      end
    endcase
    finish_run();
  end

endmodule
