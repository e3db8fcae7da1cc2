// Agadir-FPI top testbench for resets in flight and scan shift

module fpi_top_reset_tb;

  import fpi_pkg::*;

  // Take the sizes from the interface
  localparam int POOL_ENTRIES = 24;
  localparam int LOAD_DEPTH = 4096;
  localparam int QUERY_DEPTH = 8192;

  // Any cycle without a transfer on a port past this many, with work still pending, is a hang.
  localparam int HANG_CYCLES = 8000;
  localparam longint RUN_CYCLES = 40000;
  localparam int ABORT_ERRORS = 10;
  localparam int WAIT_CYCLES = 3000;

  // A reset holds the ports closed to cycle b+5 and opens the load port in b+6 or b+7
  localparam int CLOSED_CYCLES = 5;
  localparam int WATCHED_CYCLES = 7;

  // Trials
  localparam string CASE_NAME = "uniform";
  localparam int RESULT_TRIALS = 4;
  localparam int HELD_QUERIES = 12;
  localparam int LATER_QUERIES = 10;
  localparam int FRAME_QUERIES = 8;
  localparam int CHECKS_A_WRITE = 2;
  localparam int CANDIDATES_A_WRITE = 8;
  localparam int BANK_ROWS_A_TRIAL = 7;
  localparam int FEATURE_ROWS_A_TRIAL = 8;
  localparam logic [15:0] CHECK_TAG = 16'h8000;

  // Scan shift on the test clock
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int SHIFT_CYCLES = 300;
  localparam int SHIFT_RESET_CYCLES = 4;
  localparam int SHIFT_AFTER_CYCLES = 2;
  localparam int SHIFT_QUERIES = 48;
  localparam int LATER_SHIFT_QUERIES = 96;
  localparam string FULL_CASE_NAME = "virus";
  localparam int FULL_QUERIES = 120;
  localparam int FILL_WAIT_CYCLES = 400;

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
  logic m_result_tvalid;
  logic m_result_tready;
  logic [255:0] m_result_tdata;
  logic [16:0] m_result_tuser;
  logic m_result_tlast;
  logic status_busy;
  logic status_error;

  // Drive the inputs from the sources, or at random during shift
  logic shifting;
  logic source_load_valid;
  logic [255:0] source_load_data;
  logic source_load_last;
  logic source_query_valid;
  logic [63:0] source_query_data;
  logic source_query_last;
  logic sink_ready;
  logic shift_load_valid;
  logic [255:0] shift_load_data;
  logic shift_load_last;
  logic shift_query_valid;
  logic [63:0] shift_query_data;
  logic shift_result_ready;
  logic open_load_ready;
  logic open_query_ready;

  assign s_load_tvalid = shifting ? shift_load_valid : source_load_valid;
  assign s_load_tdata = shifting ? shift_load_data : source_load_data;
  assign s_load_tlast = shifting ? shift_load_last : source_load_last;
  assign s_query_tvalid = shifting ? shift_query_valid : source_query_valid;
  assign s_query_tdata = shifting ? shift_query_data : source_query_data;
  assign m_result_tready = shifting ? shift_result_ready : sink_ready;
  assign open_load_ready = s_load_tready & ~shifting;
  assign open_query_ready = s_query_tready & ~shifting;

  // Show the scoreboard a block in reset while it shifts, because its ports mean nothing then. The outputs are
  // hidden a cycle late, since they come from registers that still hold functional values in the first shift cycle.
  logic shift_outputs;
  logic watch_rst_n;
  logic watch_load_valid;
  logic watch_load_ready;
  logic watch_query_valid;
  logic watch_query_ready;
  logic watch_result_valid;
  logic watch_result_ready;
  logic [255:0] watch_result_data;
  logic [16:0] watch_result_user;
  logic watch_result_last;
  logic watch_busy;
  logic watch_error;

  assign watch_rst_n = rst_n & ~shifting;
  assign watch_load_valid = s_load_tvalid & ~shifting;
  assign watch_load_ready = s_load_tready & ~shift_outputs;
  assign watch_query_valid = s_query_tvalid & ~shifting;
  assign watch_query_ready = s_query_tready & ~shift_outputs;
  assign watch_result_valid = m_result_tvalid & ~shift_outputs;
  assign watch_result_ready = m_result_tready & ~shifting;
  assign watch_result_data = shift_outputs ? '0 : m_result_tdata;
  assign watch_result_user = shift_outputs ? '0 : m_result_tuser;
  assign watch_result_last = m_result_tlast & ~shift_outputs;
  assign watch_busy = status_busy & ~shift_outputs;
  assign watch_error = status_error & ~shift_outputs;

  always @(posedge clk) begin
    shift_outputs <= shifting;
  end

  // Steer the stimulus
  logic load_hold;
  logic query_hold;
  int unsigned load_gap;
  int unsigned query_gap;
  logic idle_noise;
  logic result_stall;
  int unsigned result_busy;
  logic [31:0] seed;
  logic [31:0] draw_state;

  // Hold the case images
  logic [31:0] case_counts [0:2];
  logic [256:0] load_image [0:LOAD_DEPTH-1];
  logic [63:0] query_image [0:QUERY_DEPTH-1];
  logic [272:0] expect_image [0:QUERY_DEPTH-1];
  int load_count;
  int query_count;
  int result_count;
  int next_query;

  // Keep the run state
  string test;
  string control;
  real period_ns;
  real clock_period;
  longint cycle;
  longint last_transfer_cycle;
  int bench_errors;

  // Note every load transfer and the results that the testbench checks itself
  typedef struct {
    logic [7:0] kind;
    int target;
    int row;
    int position;
    logic [255:0] data;
    logic [255:0] previous;
    logic landed;
    string label;
  } write_t;

  longint load_take_cycle [$];
  logic [256:0] trial_beats [$];
  write_t writes [$];
  logic [272:0] check_expected [int];
  logic [272:0] check_other [int];
  logic check_landed [int];
  string check_label [int];
  logic held_tags [int];
  logic [15:0] next_tag;
  int checks_made;
  int checks_seen;

  // Keep the committed frame's points and descriptors as first loaded
  int first_x [$];
  int first_y [$];
  int first_z [$];
  logic slot_used [0:63];
  logic row_reached [0:7][0:63];
  logic [35:0] candidates [$];

  // Count the cases that the load trials reach
  logic feature_distance [1:3];
  logic tree_distance;
  logic bank_distance [0:7][1:4];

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
    .tvalid     (source_load_valid),
    .tready     (open_load_ready),
    .tdata      (source_load_data),
    .tlast      (source_load_last)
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
    .tvalid     (source_query_valid),
    .tready     (open_query_ready),
    .tdata      (source_query_data),
    .tlast      (source_query_last)
  );

  fpi_tb_result_sink u_sink (
    .clk          (clk),
    .stall        (result_stall),
    .busy_percent (result_busy),
    .long_permille(0),
    .long_cycles  (0),
    .seed         (seed),
    .tready       (sink_ready)
  );

  fpi_tb_reference u_reference ();

  fpi_tb_scoreboard u_score (
    .clk            (clk),
    .rst_n          (watch_rst_n),
    .s_load_tvalid  (watch_load_valid),
    .s_load_tready  (watch_load_ready),
    .s_load_tdata   (s_load_tdata),
    .s_load_tlast   (s_load_tlast),
    .s_query_tvalid (watch_query_valid),
    .s_query_tready (watch_query_ready),
    .s_query_tdata  (s_query_tdata),
    .m_result_tvalid(watch_result_valid),
    .m_result_tready(watch_result_ready),
    .m_result_tdata (watch_result_data),
    .m_result_tuser (watch_result_user),
    .m_result_tlast (watch_result_last),
    .status_busy    (watch_busy),
    .status_error   (watch_error)
  );

  // Run the clock, whose period changes for scan shift
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clock_period = period_ns;
    clk = 1'b0;
    forever begin
      #(clock_period * 0.5);
      clk = ~clk;
    end
  end

  // Print the verdict
  task automatic finish_run();
    int total;

    total = u_score.errors + bench_errors;
    $display("summary: %0d queries accepted, %0d results, %0d discarded by resets, %0d resets",
             u_score.accepted, u_score.returned, u_score.discarded_count, u_score.resets);
    $display("summary: %0d load beats, %0d commits, %0d of %0d own checks seen", u_score.load_taken, u_score.commits,
             checks_seen, checks_made);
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

  // Count cycles, note load transfers, watch for hangs and abort early
  always @(posedge clk) begin
    if (!shifting && s_load_tvalid === 1'b1 && s_load_tready === 1'b1) begin
      load_take_cycle.push_back(cycle);
    end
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

  // Judge the results of the testbench's own checks, and never let a discarded result through
  always @(posedge clk) begin
    int tag;
    string verdict;

    if (!shifting && m_result_tvalid === 1'b1 && m_result_tready === 1'b1) begin
      tag = int'(m_result_tuser[15:0]);
      if (held_tags.exists(tag)) begin
        bench_fail($sformatf("the result of tag %04h, held at a reset and discarded by it, left the block", tag));
      end
      if (check_label.exists(tag)) begin
        checks_seen = checks_seen + 1;
        if (check_other.exists(tag) && {m_result_tuser, m_result_tdata} === check_other[tag]) begin
          if (check_landed[tag]) begin
            verdict = "was not written";
          end else begin
            verdict = "was written although the reset discards it";
          end
          bench_fail($sformatf("%s %s (query tag %04h)", check_label[tag], verdict, tag));
        end else if ({m_result_tuser, m_result_tdata} !== check_expected[tag]) begin
          bench_fail($sformatf("query tag %04h checking %s: expected %069h, got %069h", tag, check_label[tag],
                               check_expected[tag], {m_result_tuser, m_result_tdata}));
        end
        check_label.delete(tag);
        check_other.delete(tag);
      end
    end
  end

  // Draw from the testbench's own sequence
  function automatic logic [31:0] draw();
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return draw_state;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;

    for (int part = 0; part < 8; part++) begin
      value[32 * part +: 32] = draw();
    end
    return value;
  endfunction

  function automatic string cycles_text(int count);
    if (count == 1) begin
      return "1 cycle";
    end
    return $sformatf("%0d cycles", count);
  endfunction

  // Step to a quarter cycle past the next edge, so that every drive and every look falls inside one cycle
  task automatic tick();
    @(posedge clk);
    #(clock_period * 0.25);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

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
    if (load_count > LOAD_DEPTH || query_count > QUERY_DEPTH || result_count != query_count || load_count < 2) begin
      bench_fail($sformatf("case %s has %0d load beats, %0d queries and %0d results, which this testbench cannot hold",
                           name, load_count, query_count, result_count));
      finish_run();
    end
    $readmemh({folder, "/load.hex"}, load_image);
    $readmemh({folder, "/query.hex"}, query_image);
    $readmemh({folder, "/expect.hex"}, expect_image);
    next_query = 0;
    $display("cycle %0d: case %s, %0d load beats, %0d queries", cycle, name, load_count, query_count);
  endtask

  // Stage the case's results for the next COMMIT
  function automatic void stage_case();
    u_score.clear_stage();
    for (int line = 0; line < result_count; line++) begin
      u_score.stage(expect_image[line]);
    end
  endfunction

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

  function automatic void send_restart();
    u_load.push(1'b1, header(PACKET_NOP, 8'd0, 8'd0, 16'd0));
    u_load.push(1'b1, header(PACKET_BEGIN, 8'd0, 8'd0, 16'd0));
    u_load.push(1'b1, header(PACKET_COMMIT, 8'd0, 8'd0, 16'd0));
  endfunction

  function automatic void send_queries(int count);
    for (int query = 0; query < count && next_query < query_count; query++) begin
      u_query.push(1'b1, query_image[next_query]);
      next_query = next_query + 1;
    end
  endfunction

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

  task automatic expect_committed();
    if (!u_score.committed) begin
      bench_fail("the configuration is left uncommitted");
      finish_run();
    end
  endtask

  // Reset for a while with both sources held, then release the reset
  task automatic power_up();
    rst_n = 1'b0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    wait_cycles(8);
    load_hold = 1'b0;
    query_hold = 1'b0;
    tick();
    rst_n = 1'b1;
    $display("cycle %0d: power-up reset released", cycle);
  endtask

  // Load the reference with the case's frame and check it against the case's results
  task automatic reference_frame(logic first);
    int mismatches;

    u_reference.begin_load();
    for (int beat = 0; beat < load_count; beat++) begin
      u_reference.take(load_image[beat][256], load_image[beat][255:0]);
    end
    if (!u_reference.well_formed) begin
      bench_fail("the testbench's reference cannot follow the case's load stream");
      finish_run();
    end
    u_reference.collect_points();
    if (!first) begin
      return;
    end
    mismatches = 0;
    for (int query = 0; query < query_count; query++) begin
      if (u_reference.result(query_image[query]) !== expect_image[query]) begin
        mismatches = mismatches + 1;
      end
    end
    if (mismatches > 0) begin
      bench_fail($sformatf("the testbench's reference differs from the case on %0d of %0d queries", mismatches,
                           query_count));
      finish_run();
    end

    // Keep the points and used descriptors of the first frame
    first_x.delete();
    first_y.delete();
    first_z.delete();
    for (int point = 0; point < u_reference.point_count; point++) begin
      first_x.push_back(u_reference.points[point].x);
      first_y.push_back(u_reference.points[point].y);
      first_z.push_back(u_reference.points[point].z);
    end
    for (int slot = 0; slot < 64; slot++) begin
      slot_used[slot] = u_reference.tree_word[64 + slot][0];
    end
    $display("cycle %0d: reference holds %0d points and agrees with the case", cycle, u_reference.point_count);
  endtask

  // Read and write one row or tree beat of the reference's memories
  function automatic logic [255:0] reference_read(logic [7:0] kind, int target, int row);
    logic [255:0] data;

    case (kind)
      PACKET_BANK: begin
        data = u_reference.bank[target][row];
      end
      PACKET_FEATURE: begin
        data = u_reference.feature[target][row];
      end
      default: begin
        for (int word = 0; word < 16; word++) begin
          data[16 * word +: 16] = u_reference.tree_word[16 * row + word];
        end
      end
    endcase
    return data;
  endfunction

  function automatic void reference_write(logic [7:0] kind, int target, int row, logic [255:0] data);
    u_reference.begin_load();
    u_reference.take(1'b0, header(kind, 8'(target), 8'(row), 16'd1));
    u_reference.take(1'b1, data);
    if (kind != PACKET_FEATURE) begin
      u_reference.collect_points();
    end
  endfunction

  function automatic logic [63:0] query_at(logic [35:0] coordinates, logic [15:0] tag);
    return {12'd0, tag, coordinates};
  endfunction

  // Walk the upper tree to the descriptor slot of a point's first leaf
  function automatic int leaf_slot(logic [35:0] coordinates);
    int heap;
    int depth;
    logic [15:0] node;

    heap = 1;
    depth = 0;
    while (depth < 6 && u_reference.tree_word[heap][1:0] != AXIS_LEAF) begin
      node = u_reference.tree_word[heap];
      heap = 2 * heap + int'(coordinates[COORD_BITS * int'(node[1:0]) +: COORD_BITS] >= node[13:2]);
      depth = depth + 1;
    end
    return heap * (1 << (6 - depth)) - 64;
  endfunction

  // New content for a row or tree beat: random features, a bank row whose points take other indices, or tree
  // descriptors with two used leaves switched between valid and empty. Only the indices change in a bank row, so
  // the search stays exact.
  function automatic logic [255:0] new_content(logic [7:0] kind, int target, int row);
    logic [255:0] data;
    int count;
    int word;
    int switched;
    logic [15:0] switched_words;

    data = reference_read(kind, target, row);
    case (kind)
      PACKET_FEATURE: begin
        data = draw_wide();
      end
      PACKET_BANK: begin
        count = int'(data[ROW_COUNT_LSB +: 3]) > SLOTS ? SLOTS : int'(data[ROW_COUNT_LSB +: 3]);
        for (int slot = 0; slot < count; slot++) begin
          data[SLOT_BITS * slot + 3 * COORD_BITS +: INDEX_BITS] = data[SLOT_BITS * slot + 3 * COORD_BITS +: INDEX_BITS]
                                                                  + INDEX_BITS'(1 + draw() % 1023);
        end
      end
      default: begin
        switched = 0;
        switched_words = '0;
        for (int attempt = 0; attempt < 64 && switched < 2; attempt++) begin
          word = int'(draw() % 16);
          if (slot_used[16 * (row - 4) + word] && !switched_words[word]) begin
            data[16 * word] = ~data[16 * word];
            switched_words[word] = 1'b1;
            switched = switched + 1;
          end
        end
      end
    endcase
    return data;
  endfunction

  // Queue a packet of new rows or tree beats for the next trial
  function automatic void plan_packet(logic [7:0] kind, int target, int start, int length);
    write_t write;

    trial_beats.push_back({1'b0, header(kind, 8'(target), 8'(start), 16'(length))});
    for (int beat = 0; beat < length; beat++) begin
      write.kind = kind;
      write.target = target;
      write.row = start + beat;
      write.position = trial_beats.size();
      write.previous = reference_read(kind, target, start + beat);
      write.data = new_content(kind, target, start + beat);
      write.landed = 1'b0;
      case (kind)
        PACKET_BANK: begin
          write.label = $sformatf("BANK row %0d of tile %0d", start + beat, target);
        end
        PACKET_FEATURE: begin
          write.label = $sformatf("FEATURE row %0d of macro %0d", start + beat, target);
        end
        default: begin
          write.label = $sformatf("TREE beat %0d", start + beat);
        end
      endcase
      writes.push_back(write);
      trial_beats.push_back({beat == length - 1, write.data});
    end
  endfunction

  function automatic void plan_control(logic [7:0] kind);
    trial_beats.push_back({1'b1, header(kind, 8'd0, 8'd0, 16'd0)});
  endfunction

  // Points whose results can show a write
  function automatic void find_candidates(write_t write);
    logic [255:0] row;
    int count;

    candidates.delete();
    case (write.kind)
      PACKET_FEATURE: begin
        for (int point = 0; point < u_reference.point_count && candidates.size() < CANDIDATES_A_WRITE; point++) begin
          if (u_reference.points[point].index == 256 * write.target + write.row) begin
            candidates.push_back({12'(u_reference.points[point].z), 12'(u_reference.points[point].y),
                                  12'(u_reference.points[point].x)});
          end
        end
      end
      PACKET_BANK: begin
        row = write.previous;
        count = int'(row[ROW_COUNT_LSB +: 3]) > SLOTS ? SLOTS : int'(row[ROW_COUNT_LSB +: 3]);
        for (int slot = 0; slot < count && candidates.size() < CANDIDATES_A_WRITE; slot++) begin
          candidates.push_back(row[SLOT_BITS * slot +: 3 * COORD_BITS]);
        end
      end
      default: begin
        for (int point = 0; point < first_x.size() && candidates.size() < CANDIDATES_A_WRITE; point++) begin
          logic [35:0] coordinates;
          int slot;

          coordinates = {12'(first_z[point]), 12'(first_y[point]), 12'(first_x[point])};
          slot = leaf_slot(coordinates);
          if (slot / 16 == write.row - 4 && write.data[16 * (slot % 16)] != write.previous[16 * (slot % 16)]) begin
            candidates.push_back(coordinates);
          end
        end
      end
    endcase
  endfunction

  // Send queries whose results differ with and without the write, and expect the side that the reset rules give
  function automatic void check_write(write_t write);
    logic [272:0] expected [$];
    logic [272:0] other [$];
    int chosen;

    find_candidates(write);
    foreach (candidates[index]) begin
      expected.push_back(u_reference.result(query_at(candidates[index], 16'd0)));
    end
    reference_write(write.kind, write.target, write.row, write.landed ? write.previous : write.data);
    foreach (candidates[index]) begin
      other.push_back(u_reference.result(query_at(candidates[index], 16'd0)));
    end
    reference_write(write.kind, write.target, write.row, write.landed ? write.data : write.previous);

    chosen = 0;
    foreach (candidates[index]) begin
      if (chosen < CHECKS_A_WRITE && expected[index] !== other[index]) begin
        expected[index][271:256] = next_tag;
        other[index][271:256] = next_tag;
        check_expected[int'(next_tag)] = expected[index];
        check_other[int'(next_tag)] = other[index];
        check_landed[int'(next_tag)] = write.landed;
        check_label[int'(next_tag)] = write.label;
        u_score.add_current(expected[index]);
        u_query.push(1'b1, query_at(candidates[index], next_tag));
        next_tag = next_tag + 1;
        chosen = chosen + 1;
        checks_made = checks_made + 1;
      end
    end
    if (chosen == 0) begin
      bench_fail($sformatf("testbench: no query tells whether %s was written", write.label));
    end
  endfunction

  // Case queries under the reference's frame
  function automatic void check_case_queries(int count);
    for (int query = 0; query < count; query++) begin
      logic [63:0] beat;
      logic [272:0] line;

      beat = query_image[int'(draw() % query_count)];
      beat[51:36] = next_tag;
      line = u_reference.result(beat);
      check_expected[int'(next_tag)] = line;
      check_landed[int'(next_tag)] = 1'b1;
      check_label[int'(next_tag)] = "the case's frame";
      u_score.add_current(line);
      u_query.push(1'b1, beat);
      next_tag = next_tag + 1;
      checks_made = checks_made + 1;
    end
  endfunction

  // Run the planned beats, reset for some cycles from cycle a, which is the cycle of beat trigger or up to a few
  // cycles later, then restart with NOP, BEGIN and COMMIT and check every planned write by queries
  task automatic run_load_trial(string what, int trigger, int delay, int length, int case_queries);
    int base;
    longint reset_first;
    int waited;
    string distances;
    int landed_count;

    base = load_take_cycle.size();
    foreach (trial_beats[beat]) begin
      u_load.push(trial_beats[beat][256], trial_beats[beat][255:0]);
    end

    // Find the trigger beat's transfer
    waited = 0;
    while (!(s_load_tvalid === 1'b1 && s_load_tready === 1'b1 && load_take_cycle.size() == base + trigger)) begin
      tick();
      waited = waited + 1;
      if (waited > WAIT_CYCLES) begin
        bench_fail($sformatf("%s: beat %0d of the trial was never taken", what, trigger));
        finish_run();
      end
    end
    wait_cycles(delay);
    reset_first = cycle;
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;

    // Restart, then judge every write by the cycle of its beat
    send_restart();
    wait_load_taken("restart");
    expect_committed();
    distances = "";
    landed_count = 0;
    foreach (writes[index]) begin
      longint taken;
      string status;
      int distance;

      taken = -1;
      if (base + writes[index].position < load_take_cycle.size()) begin
        taken = load_take_cycle[base + writes[index].position];
      end
      distance = int'(reset_first - taken);
      writes[index].landed = taken >= 0 && taken < reset_first;
      if (taken < 0) begin
        status = "never taken";
      end else if (distance > 0) begin
        status = {"taken ", cycles_text(distance), " before the reset"};
        distances = {distances, $sformatf(" %0d", distance)};
      end else if (distance == 0) begin
        status = "taken in the reset's first cycle";
      end else begin
        status = "taken after the reset";
      end
      writes[index].label = {writes[index].label, " (", status, ")"};
      if (writes[index].landed) begin
        landed_count = landed_count + 1;
        reference_write(writes[index].kind, writes[index].target, writes[index].row, writes[index].data);
        case (writes[index].kind)
          PACKET_FEATURE: begin
            if (distance <= 3) begin
              feature_distance[distance] = 1'b1;
            end
          end
          PACKET_TREE: begin
            if (distance == 1) begin
              tree_distance = 1'b1;
            end
          end
          default: begin
            if (distance <= writes[index].target % 4 + 1) begin
              bank_distance[writes[index].target][distance] = 1'b1;
            end
          end
        endcase
      end
    end
    $display("cycle %0d: %s, reset from cycle %0d for %s, %0d of %0d writes taken before it, at distances%s",
             cycle, what, reset_first, cycles_text(length), landed_count, writes.size(), distances);

    foreach (writes[index]) begin
      check_write(writes[index]);
    end
    check_case_queries(case_queries);
    wait_results({what, " checks"});
    if (check_label.num() != 0) begin
      bench_fail($sformatf("%s: %0d checking queries without a result", what, check_label.num()));
      check_label.delete();
      check_other.delete();
    end
    writes.delete();
    trial_beats.delete();
  endtask

  // A whole frame whose last packet before COMMIT is one new feature row, reset in the COMMIT's cycle or the next
  task automatic run_frame_trial(int delay);
    int point;
    int index;
    int pause;
    string when;

    reference_frame(1'b0);
    point = int'(draw() % u_reference.point_count);
    index = u_reference.points[point].index;
    for (int beat = 0; beat < load_count - 1; beat++) begin
      trial_beats.push_back(load_image[beat]);
    end
    plan_packet(PACKET_FEATURE, index / 256, index % 256, 1);
    plan_control(PACKET_COMMIT);
    if (delay == 0) begin
      when = "the COMMIT's cycle";
    end else begin
      when = "the cycle after the COMMIT";
    end
    run_load_trial($sformatf("frame with the feature row of point %0d last, reset in %s", index, when),
                   trial_beats.size() - 1, delay, 1, FRAME_QUERIES);
    pause = int'(load_take_cycle[load_take_cycle.size() - 4] - load_take_cycle[load_take_cycle.size() - 5]);
    $display("cycle %0d: the COMMIT was taken %s after the feature row", cycle, cycles_text(pause));
  endtask

  // Mark the bank rows that a search can reach under the reference's tree
  function automatic void mark_reached();
    int heaps [$];
    int rows [$];

    for (int tile = 0; tile < 8; tile++) begin
      for (int row = 0; row < 64; row++) begin
        row_reached[tile][row] = 1'b0;
      end
    end
    heaps.push_back(1);
    while (heaps.size() > 0) begin
      int heap;
      int depth;
      logic [15:0] descriptor;

      heap = heaps.pop_back();
      depth = $clog2(heap + 1) - 1;
      if (depth < 6 && u_reference.tree_word[heap][1:0] != AXIS_LEAF) begin
        heaps.push_back(2 * heap);
        heaps.push_back(2 * heap + 1);
        continue;
      end
      descriptor = u_reference.tree_word[heap * (1 << (6 - depth))];
      if (!descriptor[0]) begin
        continue;
      end
      rows.delete();
      rows.push_back(int'(descriptor[9:4]));
      for (int visits = 0; visits < 64 && rows.size() > 0; visits++) begin
        int row;
        logic [255:0] node;

        row = rows.pop_back();
        node = u_reference.bank[int'(descriptor[3:1])][row];
        row_reached[int'(descriptor[3:1])][row] = 1'b1;
        if (node[ROW_AXIS_LSB +: 2] != AXIS_LEAF && int'(node[ROW_LEFT_LSB +: 6]) <= 62 && row < 63) begin
          rows.push_back(int'(node[ROW_LEFT_LSB +: 6]));
          rows.push_back(row + 1);
        end
      end
    end
  endfunction

  // Pick a run of bank rows that hold points and that a search reaches
  function automatic int used_rows_start(int tile, int length);
    int start;

    for (int attempt = 0; attempt < 100; attempt++) begin
      logic used;

      start = int'(draw() % (64 - length + 1));
      used = 1'b1;
      for (int row = start; row < start + length; row++) begin
        used &= u_reference.bank[tile][row][ROW_COUNT_LSB +: 3] != 3'd0 && row_reached[tile][row];
      end
      if (used) begin
        return start;
      end
    end
    bench_fail($sformatf("testbench: tile %0d has no %0d used rows in a row", tile, length));
    return 0;
  endfunction

  function automatic int reset_length();
    return 1 + int'(draw() % 3);
  endfunction

  // Load beats at every distance from a reset
  task automatic run_load_reset();
    int start;
    int macro;

    read_case(CASE_NAME);
    reference_frame(1'b1);
    power_up();
    run_frame_trial(0);
    run_frame_trial(1);

    // Reset in the middle of a FEATURE packet, with rows 1 to 5 cycles before it
    macro = int'(draw() % 4);
    start = int'(draw() % (256 - FEATURE_ROWS_A_TRIAL + 1));
    plan_control(PACKET_BEGIN);
    plan_packet(PACKET_FEATURE, macro, start, FEATURE_ROWS_A_TRIAL);
    run_load_trial("reset at row 5 of a FEATURE packet", 7, 0, reset_length(), 0);

    // Reset in the middle of a TREE packet
    plan_control(PACKET_BEGIN);
    plan_packet(PACKET_TREE, 0, 4 + int'(draw() % 2), 3);
    run_load_trial("reset at beat 1 of a TREE packet", 3, 0, reset_length(), 0);

    // Reset in the middle of a BANK packet of each tile
    mark_reached();
    for (int tile = 0; tile < 8; tile++) begin
      start = used_rows_start(tile, BANK_ROWS_A_TRIAL);
      plan_control(PACKET_BEGIN);
      plan_packet(PACKET_BANK, tile, start, BANK_ROWS_A_TRIAL);
      run_load_trial($sformatf("reset at row 5 of a BANK packet to tile %0d", tile), 7, 0, reset_length(), 0);
    end

    // Check that every distance was reached
    for (int distance = 1; distance <= 3; distance++) begin
      if (!feature_distance[distance]) begin
        bench_fail($sformatf("testbench: no FEATURE row was taken %0d cycles before a reset", distance));
      end
    end
    if (!tree_distance) begin
      bench_fail("testbench: no TREE beat was taken 1 cycle before a reset");
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int distance = 1; distance <= tile % 4 + 1; distance++) begin
        if (!bank_distance[tile][distance]) begin
          bench_fail($sformatf("testbench: no BANK row of tile %0d was taken %0d cycles before a reset", tile, distance));
        end
      end
    end
  endtask

  // Check the ports in one cycle from a+1 to b+7 of a reset that held a result
  // In cycle a+1 the result port shows either the held result whole, with tlast high, or 0 on all three.
  function automatic void check_reset_cycle(longint reset_first, longint reset_last, logic [255:0] held_data,
                                            logic [16:0] held_user, logic [255:0] port_data, logic [16:0] port_user,
                                            logic port_last, inout logic load_opened);
    string when;
    logic cleared;
    logic discarded;

    when = cycle <= reset_last + 1 ? $sformatf("cycle a+%0d", cycle - reset_first)
                                   : $sformatf("cycle b+%0d", cycle - reset_last);
    if (m_result_tvalid !== 1'b0) begin
      bench_fail($sformatf("m_result_tvalid is %b in %s of a reset", m_result_tvalid, when));
    end
    cleared = port_data === '0 && port_user === '0 && port_last === 1'b0;
    discarded = port_data === held_data && port_user === held_user && port_last === 1'b1;
    if (cycle == reset_first + 1) begin
      if (!cleared && !discarded) begin
        bench_fail($sformatf("in %s the result port carries tdata %064h tuser %05h tlast %b, neither the discarded result nor 0",
                             when, port_data, port_user, port_last));
      end
    end else if (!cleared) begin
      bench_fail($sformatf("in %s m_result_tvalid is low but tdata %064h tuser %05h tlast %b", when, port_data,
                           port_user, port_last));
    end
    if (s_query_tready !== 1'b0) begin
      bench_fail($sformatf("s_query_tready is %b in %s, before any COMMIT", s_query_tready, when));
    end
    if (cycle <= reset_last + CLOSED_CYCLES && s_load_tready !== 1'b0) begin
      bench_fail($sformatf("s_load_tready is %b in %s, while the top is in reset", s_load_tready, when));
    end
    if (cycle > reset_last + CLOSED_CYCLES) begin
      load_opened = load_opened | (s_load_tready === 1'b1);
    end
  endfunction

  // Reset with a result offered and held, then access both inputs in the first cycle after
  task automatic run_result_reset();
    int held_resets;

    read_case(CASE_NAME);
    stage_case();
    power_up();
    send_load(0, load_count);
    wait_load_taken("frame");
    expect_committed();

    held_resets = 0;
    for (int trial = 0; trial < RESULT_TRIALS; trial++) begin
      int length;
      int waited;
      longint reset_first;
      longint reset_last;
      logic [255:0] held_data;
      logic [16:0] held_user;
      logic load_opened;
      string first_cycle;
      logic [255:0] port_data;
      logic [16:0] port_user;
      logic port_last;

      // Hold the first result with every query taken
      length = trial % 2 == 0 ? 1 : 3;
      result_stall = 1'b1;
      send_queries(HELD_QUERIES);
      waited = 0;
      while (!(m_result_tvalid === 1'b1 && u_query.waiting() == 0 && s_query_tvalid !== 1'b1)) begin
        tick();
        waited = waited + 1;
        if (waited > WAIT_CYCLES) begin
          bench_fail($sformatf("trial %0d: no result offered under the stall", trial));
          finish_run();
        end
      end
      wait_cycles(1 + int'(draw() % 16));
      if (m_result_tvalid === 1'b1 && m_result_tready === 1'b0) begin
        held_resets = held_resets + 1;
      end else begin
        bench_fail($sformatf("trial %0d: no result held at the reset (m_result_tvalid %b, m_result_tready %b)", trial,
                             m_result_tvalid, m_result_tready));
      end
      held_data = m_result_tdata;
      held_user = m_result_tuser;
      held_tags[int'(held_user[15:0])] = 1'b1;
      $display("cycle %0d: trial %0d, reset for %s with the result of tag %04h held and %0d queries in flight",
               cycle, trial, cycles_text(length), held_user[15:0], u_score.outstanding());

      // Reset from cycle a to b, and offer a load beat and a query from b+1
      reset_first = cycle;
      reset_last = cycle + length - 1;
      load_opened = 1'b0;
      rst_n = 1'b0;
      load_hold = 1'b1;
      query_hold = 1'b1;
      while (cycle < reset_last + WATCHED_CYCLES) begin
        if (cycle == reset_last) begin
          send_restart();
          send_queries(2);
          load_hold = 1'b0;
          query_hold = 1'b0;
        end
        tick();
        port_data = m_result_tdata;
        port_user = m_result_tuser;
        port_last = m_result_tlast;

        // Show the check an end of packet without data in cycle a+1, in the control run
        if (cycle == reset_first + 1 && control == "last_without_result") begin
          port_data = '0;
          port_user = '0;
          port_last = 1'b1;
          $display("cycle %0d: control, the check sees tdata 0, tuser 0 and tlast 1 in cycle a+1", cycle);
        end
        if (cycle == reset_first + 1) begin
          result_stall = 1'b0;
          first_cycle = "neither the discarded result nor 0";
          if (port_data === '0 && port_user === '0 && port_last === 1'b0) begin
            first_cycle = "0";
          end
          if (port_data === held_data && port_user === held_user && port_last === 1'b1) begin
            first_cycle = "the discarded result";
          end
        end
        if (cycle == reset_last + 1) begin
          rst_n = 1'b1;
          if (s_load_tvalid !== 1'b1 || s_query_tvalid !== 1'b1) begin
            bench_fail("testbench: no load beat and query offered in the first cycle after the reset");
          end
        end
        check_reset_cycle(reset_first, reset_last, held_data, held_user, port_data, port_user, port_last, load_opened);
      end
      if (!load_opened) begin
        bench_fail($sformatf("trial %0d: s_load_tready did not rise in cycle b+6 or b+7", trial));
      end
      $display("cycle %0d: trial %0d, m_result_tvalid low from cycle a+1, the result port carried %s in cycle a+1",
               cycle, trial, first_cycle);

      // Restart and check every later result
      wait_load_taken("restart");
      expect_committed();
      send_queries(LATER_QUERIES);
      wait_results($sformatf("trial %0d", trial));
    end
    $display("cycle %0d: %0d resets with a result offered and held, %0d trials", cycle, held_resets, RESULT_TRIALS);
    if (held_resets != RESULT_TRIALS) begin
      bench_fail($sformatf("only %0d of %0d resets met a held result", held_resets, RESULT_TRIALS));
    end
  endtask

  // Drive every input at random in one shift cycle
  function automatic void shift_inputs();
    scan_in = draw();
    shift_load_valid = draw() % 2 == 0;
    shift_load_data = draw_wide();
    shift_load_last = draw() % 2 == 0;
    shift_query_valid = draw() % 2 == 0;
    shift_query_data = {draw(), draw()};
    shift_result_ready = draw() % 2 == 0;
  endfunction

  // Shift with the block running queries, or with the pool and every context full behind held results, reset in
  // the last cycles of shift, then reload the whole frame and query it
  task automatic shift_episode(string name, logic held);
    int queries_before;
    int waited;
    int unsigned returned_before;
    string results;

    read_case(name);
    stage_case();
    send_load(0, load_count);
    wait_load_taken("frame");
    expect_committed();
    if (held) begin
      result_stall = 1'b1;
      send_queries(FULL_QUERIES);
      waited = 0;
      while (u_score.outstanding() < POOL_ENTRIES + 8 * CONTEXTS && waited < FILL_WAIT_CYCLES) begin
        tick();
        waited = waited + 1;
      end
      u_query.flush();
    end else begin
      result_busy = 50;
      send_queries(SHIFT_QUERIES);
      waited = 0;
      while (u_query.waiting() > 0 || s_query_tvalid === 1'b1) begin
        tick();
        waited = waited + 1;
        if (waited > WAIT_CYCLES) begin
          bench_fail("testbench: the queries before shift were never all taken");
          finish_run();
        end
      end
      wait_cycles(20);
    end
    if (u_score.outstanding() == 0) begin
      bench_fail("testbench: no query in flight when shift starts");
    end
    results = "flowing";
    if (held) begin
      results = "held";
    end
    $display("cycle %0d: shift starts with %0d queries in flight, results %s", cycle, u_score.outstanding(), results);

    // Shift on the test clock, with the reset in its last cycles
    load_hold = 1'b1;
    query_hold = 1'b1;
    shifting = 1'b1;
    scan_en = 1'b1;
    clock_period = SHIFT_PERIOD_NS;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      shift_inputs();
      rst_n = shift < SHIFT_CYCLES - SHIFT_RESET_CYCLES;
      tick();
    end
    scan_en = 1'b0;
    scan_in = '0;
    shifting = 1'b0;
    clock_period = period_ns;
    wait_cycles(SHIFT_AFTER_CYCLES);
    rst_n = 1'b1;
    load_hold = 1'b0;
    query_hold = 1'b0;
    result_stall = 1'b0;
    result_busy = 0;
    $display("cycle %0d: shift of %0d cycles done, reset released", cycle, SHIFT_CYCLES);

    // Reload the whole frame and query it
    queries_before = next_query;
    returned_before = u_score.returned;
    stage_case();
    send_load(0, load_count);
    wait_load_taken("frame after shift");
    expect_committed();
    send_queries(LATER_SHIFT_QUERIES);
    wait_results("queries after shift");
    if (u_score.returned - returned_before != next_query - queries_before) begin
      bench_fail($sformatf("%0d results after shift for %0d queries", u_score.returned - returned_before,
                           next_query - queries_before));
    end
  endtask

  task automatic run_shift();
    power_up();
    shift_episode(CASE_NAME, 1'b0);
    shift_episode(CASE_NAME, 1'b1);
    shift_episode(FULL_CASE_NAME, 1'b1);
  endtask

  initial begin
    cycle = 0;
    last_transfer_cycle = 0;
    bench_errors = 0;
    checks_made = 0;
    checks_seen = 0;
    next_tag = CHECK_TAG;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shifting = 1'b0;
    shift_outputs = 1'b0;
    shift_load_valid = 1'b0;
    shift_load_data = '0;
    shift_load_last = 1'b0;
    shift_query_valid = 1'b0;
    shift_query_data = '0;
    shift_result_ready = 1'b0;
    load_hold = 1'b1;
    query_hold = 1'b1;
    load_gap = 0;
    query_gap = 0;
    idle_noise = 1'b1;
    result_stall = 1'b0;
    result_busy = 0;
    tree_distance = 1'b0;
    for (int distance = 1; distance <= 3; distance++) begin
      feature_distance[distance] = 1'b0;
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        bank_distance[tile][distance] = 1'b0;
      end
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "load_reset";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("control=%s", control)) begin
      control = "";
    end
    draw_state = (seed ^ 32'h7E5E_7B0B) == 0 ? 32'h1 : (seed ^ 32'h7E5E_7B0B);
    $display("test %s, seed %0d", test, seed);

    case (test)
      "load_reset": begin
        run_load_reset();
      end
      "result_reset": begin
        run_result_reset();
      end
      "shift": begin
        run_shift();
      end
      default: begin
        bench_fail({"unknown test ", test});
      end
    endcase
    finish_run();
  end

endmodule
