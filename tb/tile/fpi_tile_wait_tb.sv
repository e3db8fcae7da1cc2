// Search tile testbench for waiting records

module fpi_tile_wait_tb;

  import fpi_pkg::*;

  localparam int MAX_RECORDS = 2048;
  localparam int NO_CYCLE = -1000;
  localparam int STALL_LIMIT = 4000;
  localparam int MAX_CYCLES = 100000;
  localparam int MAX_FAILURES = 8;
  localparam int HB_BEAT0 = 2;
  localparam int CONTEXT_COUNT = CONTEXTS;

  // Bound the cycles from a record's beat 0 to its request. The beats and the receiver's register take 4 cycles to
  // load the context, the round-robin scheduler grants it within CONTEXTS - 1 cycles more, a search of one row (as
  // every search of the case is) ends 9 cycles after its grant, and the request rises 2 cycles later.
  localparam int LOAD_CYCLES = 4;
  localparam int LEAF_GAP = 9;
  localparam int FINISH_CYCLES = 2;
  localparam int SEARCH_CYCLES = LOAD_CYCLES + (CONTEXT_COUNT - 1) + LEAF_GAP + FINISH_CYCLES;

  // Bound the hand-back. Once its search has ended a record waits behind at most CONTEXTS - 1 other contexts, as
  // the choice rotates from the context after the one last handed back. Each record takes a slot of at most the
  // longest grant wait and 5 cycles, from the request to beat 2 and the next request.
  localparam int SLOT_EXTRA = 5;

  // While a record searches, at most one record every 4 cycles leaves, the spacing of back-to-back hand-backs, so
  // only that many later records can pass it then, and at most CONTEXTS - 1 more once its search has ended.
  localparam int HANDBACK_SPACING = 4;
  localparam int PASS_BOUND = (CONTEXT_COUNT - 1) + (SEARCH_CYCLES + HANDBACK_SPACING - 1) / HANDBACK_SPACING;

  // clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // tile ports
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic disp_valid = 1'b0;
  logic disp_first = 1'b0;
  logic [63:0] disp_data = '0;
  logic hb_request;
  logic hb_accept = 1'b0;
  logic hb_valid;
  logic hb_first;
  logic [63:0] hb_data;
  logic bank_read;
  logic [5:0] bank_addr;
  logic [255:0] bank_row = '0;

  fpi_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .disp_valid(disp_valid),
    .disp_first(disp_first),
    .disp_data (disp_data),
    .hb_request(hb_request),
    .hb_accept (hb_accept),
    .hb_valid  (hb_valid),
    .hb_first  (hb_first),
    .hb_data   (hb_data),
    .bank_read (bank_read),
    .bank_addr (bank_addr),
    .bank_row  (bank_row)
  );

  // run settings
  string test_name = "handback_order";
  string grant_mode = "delayed";
  string case_name = "wait_handback";
  int unsigned seed = 1;
  int grant_wait_min = 12;
  int grant_wait_max = 20;
  int follow_percent = 0;
  int wait_bound = 0;

  // case contents
  logic [31:0] case_count [2];
  logic [255:0] bank [64];
  logic [191:0] dispatch_record [MAX_RECORDS];
  logic [191:0] expect_record [MAX_RECORDS];
  int record_count = 0;
  int order [MAX_RECORDS];
  int tag_index [int];

  // scoreboard
  int cycle = 0;
  int failures = 0;
  bit running = 1'b0;
  int credits = CONTEXT_COUNT;
  int sent = 0;
  int completed = 0;
  int last_progress = 0;
  bit in_flight [MAX_RECORDS];
  int completions [MAX_RECORDS];
  int dispatch_cycle [MAX_RECORDS];
  int dispatch_rank [MAX_RECORDS];
  int passed_by [MAX_RECORDS];

  // dispatch link state
  int disp_beat = 0;
  logic [191:0] disp_current = '0;

  // hand-back link state
  logic accept_d = 1'b0;
  logic follow_d = 1'b0;
  logic request_d = 1'b0;
  int grant_cycle = NO_CYCLE;
  int follow_cycle = NO_CYCLE;
  int request_rise = NO_CYCLE;
  int grant_due = NO_CYCLE;
  logic [191:0] hb_record = '0;
  int follow_given = 0;
  int follow_void = 0;
  int grants = 0;

  // figures
  int worst_wait = 0;
  int worst_wait_tag = 0;
  int worst_passes = 0;
  int worst_passes_tag = 0;
  int wait_misses = 0;
  int pass_misses = 0;

  // random source of the bench
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  // report a failure, and stop after a few
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("fpi_tile_wait_tb: clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Take a whole hand-back record, check it, and count it against every earlier record still in the tile
  function automatic void take_record(logic [191:0] record);
    int index;
    int waited;

    if (!tag_index.exists(int'(record[15:0]))) begin
      fail($sformatf("hand-back with tag %h, which the case does not have", record[15:0]));
      return;
    end
    index = tag_index[int'(record[15:0])];
    if (!in_flight[index]) begin
      fail($sformatf("hand-back of record %0d tag %h, which is not in the tile", index, record[15:0]));
      return;
    end
    if (record !== expect_record[index]) begin
      fail($sformatf("record %0d tag %h differs\n  expected %h\n  got      %h", index, record[15:0],
                     expect_record[index], record));
    end
    for (int other = 0; other < record_count; other++) begin
      if (in_flight[other] && dispatch_rank[other] < dispatch_rank[index]) begin
        passed_by[other]++;
      end
    end
    in_flight[index] = 1'b0;
    completions[index]++;
    completed++;
    credits++;
    last_progress = cycle;
    if (credits > CONTEXT_COUNT) begin
      fail($sformatf("credit count %0d above CONTEXTS", credits));
    end

    // Hold the record to the bounds
    waited = cycle - dispatch_cycle[index];
    if (waited > worst_wait) begin
      worst_wait = waited;
      worst_wait_tag = index;
    end
    if (passed_by[index] > worst_passes) begin
      worst_passes = passed_by[index];
      worst_passes_tag = index;
    end
    if (waited > wait_bound) begin
      wait_misses++;
      if (wait_misses <= 3) begin
        fail($sformatf("record %0d came back %0d cycles after its dispatch, above %0d", index, waited, wait_bound));
      end
    end
    if (passed_by[index] > PASS_BOUND) begin
      pass_misses++;
      if (pass_misses <= 3) begin
        fail($sformatf("record %0d was passed by %0d later records, above %0d", index, passed_by[index], PASS_BOUND));
      end
    end
  endfunction

  // sample the tile, serve the bank, and drive both links, once a cycle
  always @(posedge clk) begin
    automatic int beat = -1;
    automatic bit drive_accept = 1'b0;
    automatic bit follow_accept = 1'b0;
    automatic logic [255:0] noise_row;
    automatic logic [63:0] noise_beat;

    // Draw the noise of every cycle first, in a fixed order, so that every simulator draws the same sequence
    noise_row = random_row();
    noise_beat[63:32] = next_random();
    noise_beat[31:0] = next_random();

    // judge the outputs of this cycle
    if (running) begin
      if ($isunknown({hb_request, hb_valid, hb_first, hb_data, bank_read, bank_addr})) begin
        fail($sformatf("unknown output: hb_request %b hb_valid %b hb_first %b bank_read %b bank_addr %b", hb_request,
                       hb_valid, hb_first, bank_read, bank_addr));
      end
      if (!hb_valid && (hb_first || hb_data != '0)) begin
        fail($sformatf("hb_first %b or hb_data %h not zero while hb_valid is low", hb_first, hb_data));
      end
      if (!bank_read && bank_addr != '0) begin
        fail($sformatf("bank_addr %0d not zero while bank_read is low", bank_addr));
      end
      if (bank_read && credits == CONTEXT_COUNT) begin
        fail($sformatf("bank_read of row %0d with no record in the tile", bank_addr));
      end
    end

    // serve the bank: the row follows the read by one cycle
    if (bank_read === 1'b1) begin
      bank_row <= bank[bank_addr];
    end else begin
      bank_row <= noise_row;
    end

    if (running) begin
      // A grant counts in a cycle with hb_request high, and a follow-up grant when hb_request is high in the
      // cycle after it
      if (accept_d && !follow_d && hb_request === 1'b1) begin
        grant_cycle = cycle;
        grants++;
      end
      if (follow_cycle != NO_CYCLE && cycle == follow_cycle + 1) begin
        if (hb_request === 1'b1) begin
          grant_cycle = follow_cycle;
          follow_given++;
          grants++;
        end else begin
          follow_void++;
        end
        follow_cycle = NO_CYCLE;
      end

      // follow the beats of the granted record
      if (grant_cycle != NO_CYCLE && cycle >= grant_cycle + HB_BEAT0 && cycle <= grant_cycle + HB_BEAT0 + 2) begin
        beat = cycle - grant_cycle - HB_BEAT0;
      end
      if (grant_cycle != NO_CYCLE && cycle == grant_cycle + 1 && hb_request !== 1'b1) begin
        fail("hb_request fell in the cycle after the grant");
      end
      if (beat >= 0) begin
        if (hb_valid !== 1'b1 || hb_first !== (beat == 0) || hb_request !== 1'b0) begin
          fail($sformatf("hand-back beat %0d of the grant in cycle %0d: hb_valid %b hb_first %b hb_request %b", beat,
                         grant_cycle, hb_valid, hb_first, hb_request));
        end
        hb_record[64*beat +: 64] = hb_data;
      end else if (hb_valid !== 1'b0) begin
        fail($sformatf("hb_valid high with no grant (last grant in cycle %0d)", grant_cycle));
      end
      if (request_d === 1'b1 && hb_request === 1'b0 && !(grant_cycle != NO_CYCLE && cycle == grant_cycle + HB_BEAT0)) begin
        fail("hb_request fell without a grant");
      end
      if (hb_request === 1'b1 && credits == CONTEXT_COUNT) begin
        fail("hb_request with no record in the tile");
      end
      if (beat == 2) begin
        if (follow_d) begin
          follow_cycle = cycle;
        end
        grant_cycle = NO_CYCLE;
        take_record(hb_record);
      end

      // note when a request rises, and when it is due for a grant
      if (hb_request !== 1'b1 || (grant_cycle != NO_CYCLE && cycle >= grant_cycle)) begin
        request_rise = NO_CYCLE;
      end else if (request_rise == NO_CYCLE) begin
        request_rise = cycle;
        grant_due = cycle + between(grant_wait_min, grant_wait_max);
      end

      // Grant in the cycle of beat 2 as a follow-up, else grant a raised request once due. Never grant in the
      // cycles after a grant up to beat 1, nor in the cycle after a follow-up grant.
      if (grant_cycle != NO_CYCLE) begin
        if (cycle + 1 == grant_cycle + HB_BEAT0 + 2 && chance(follow_percent)) begin
          drive_accept = 1'b1;
          follow_accept = 1'b1;
        end
      end else if (follow_cycle != NO_CYCLE) begin
        drive_accept = 1'b0;
      end else if (request_rise != NO_CYCLE && cycle + 1 >= grant_due) begin
        drive_accept = 1'b1;
      end
    end
    hb_accept <= drive_accept;
    accept_d <= drive_accept;
    follow_d <= follow_accept;
    request_d <= hb_request;

    // dispatch link: a record as soon as a credit allows, its beats back to back
    disp_valid <= 1'b0;
    disp_first <= 1'b0;
    disp_data <= noise_beat;
    if (running && (disp_beat == 1 || disp_beat == 2)) begin
      disp_valid <= 1'b1;
      disp_data <= disp_current[64*disp_beat +: 64];
      disp_beat = (disp_beat == 2) ? 0 : disp_beat + 1;
    end else if (running && credits > 0 && sent < record_count) begin
      automatic int index = order[sent];

      disp_current = dispatch_record[index];
      disp_current[191:173] = 19'(next_random());
      in_flight[index] = 1'b1;
      dispatch_cycle[index] = cycle + 1;
      dispatch_rank[index] = sent;
      passed_by[index] = 0;
      sent++;
      credits--;
      last_progress = cycle;
      disp_valid <= 1'b1;
      disp_first <= 1'b1;
      disp_data <= disp_current[63:0];
      disp_beat = 1;
    end

    scan_in <= noise_beat[7:0];
    cycle <= cycle + 1;

    // watchdog
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $finish;
    end
    if (running && completed < record_count && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles, %0d records in the tile, %0d not sent", STALL_LIMIT,
                     CONTEXT_COUNT - credits, record_count - sent));
      $finish;
    end
  end

  // load the case and shuffle its dispatch order
  task automatic load_case();
    string folder;

    folder = {"tests/cases/tile/", case_name};
    case_count[0] = 32'hFFFF_FFFF;
    case_count[1] = 32'hFFFF_FFFF;
    $readmemh({folder, "/count.hex"}, case_count);
    if (case_count[0] == 32'hFFFF_FFFF || case_count[0] == 0 || case_count[0] > MAX_RECORDS ||
        case_count[1] != case_count[0]) begin
      fail($sformatf("case %s: no usable count.hex in %s", case_name, folder));
      $finish;
    end
    record_count = int'(case_count[0]);
    for (int i = 0; i < 64; i++) begin
      bank[i] = 'x;
    end
    for (int i = 0; i < record_count; i++) begin
      dispatch_record[i] = 'x;
      expect_record[i] = 'x;
      in_flight[i] = 1'b0;
      completions[i] = 0;
    end
    $readmemh({folder, "/bank.hex"}, bank);
    $readmemh({folder, "/disp.hex"}, dispatch_record);
    $readmemh({folder, "/expect.hex"}, expect_record);
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(bank[i])) begin
        fail($sformatf("case %s: bank row %0d missing", case_name, i));
        $finish;
      end
    end
    for (int i = 0; i < record_count; i++) begin
      if ($isunknown(dispatch_record[i]) || $isunknown(expect_record[i])) begin
        fail($sformatf("case %s: record %0d missing", case_name, i));
        $finish;
      end
      if (tag_index.exists(int'(dispatch_record[i][15:0]))) begin
        fail($sformatf("case %s: tag %h used twice", case_name, dispatch_record[i][15:0]));
      end
      tag_index[int'(dispatch_record[i][15:0])] = i;
      order[i] = i;
    end
    for (int i = record_count - 1; i > 0; i--) begin
      automatic int j = between(0, i);
      automatic int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    $display("fpi_tile_wait_tb: case %s, %0d records", case_name, record_count);
  endtask

  // run sequence
  initial begin
    int missing;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("grant=%s", grant_mode));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("fpi_tile_wait_tb: test %s, grants %s, seed %0d, CONTEXTS %0d", test_name, grant_mode, seed, CONTEXT_COUNT);
    if (test_name != "handback_order") begin
      fail({"unknown test ", test_name});
      $finish;
    end

    // Grant each request 12 to 20 cycles after it rises, with follow-up grants in the cycle of beat 2 now and
    // then, or grant at once with a follow-up every time. A wait of 12 cycles or more lets a context that has
    // just been handed back take a new record and end its one-row search before the next choice, which is where
    // a fixed order among the contexts would keep the others waiting.
    case (grant_mode)
      "delayed": begin
        follow_percent = 0;
      end
      "follow": begin
        follow_percent = 60;
      end
      "prompt": begin
        grant_wait_min = 1;
        grant_wait_max = 1;
        follow_percent = 100;
      end
      default: begin
        fail({"unknown grant mode ", grant_mode});
        $finish;
      end
    endcase
    wait_bound = SEARCH_CYCLES + CONTEXT_COUNT * (grant_wait_max + SLOT_EXTRA);
    load_case();

    // Reset, then let the records run, changing the settings a quarter cycle past an edge
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    running = 1'b1;
    while (completed < record_count) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    running = 1'b0;

    // Expect every record back exactly once and every credit returned
    missing = 0;
    for (int i = 0; i < record_count; i++) begin
      if (completions[i] != 1 || in_flight[i]) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("record %0d tag %h came back %0d times", i, dispatch_record[i][15:0], completions[i]));
        end
      end
    end
    if (credits != CONTEXT_COUNT) begin
      fail($sformatf("%0d credits at the end, CONTEXTS is %0d", credits, CONTEXT_COUNT));
    end
    $display("fpi_tile_wait_tb: %0d records back in %0d cycles, %0d grants, %0d follow-up grants taken, %0d void",
             completed, cycle, grants, follow_given, follow_void);
    $display("fpi_tile_wait_tb: record %0d waited longest, %0d cycles against a bound of %0d", worst_wait_tag,
             worst_wait, wait_bound);
    $display("fpi_tile_wait_tb: record %0d was passed most, by %0d later records against a bound of %0d",
             worst_passes_tag, worst_passes, PASS_BOUND);
    $display("wait: worst %0d cycles, passed by at most %0d later records", worst_wait, worst_passes);
    if (wait_misses > 0 || pass_misses > 0) begin
      fail($sformatf("%0d records waited too long and %0d were passed by too many later records", wait_misses,
                     pass_misses));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
