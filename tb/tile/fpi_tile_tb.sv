// Search tile testbench

module fpi_tile_tb;

  import fpi_pkg::*;

  localparam int MAX_RECORDS = 2048;
  localparam int QUEUE_SIZE = 4096;
  localparam int NO_CYCLE = -1000;
  localparam int STALL_LIMIT = 6000;
  localparam int MAX_FAILURES = 8;
  localparam int VIRUS_LIVE_CYCLES = 2000;
  localparam real VIRUS_FETCH_SHARE = 0.95;
  localparam real VIRUS_LIVE_CONTEXTS = 7.5;
  localparam int HB_BEAT0 = 2;
  localparam int DESCENT_GAP = 4;
  localparam int LEAF_GAP = 9;
  localparam int QUIET_CYCLES = 30;
  localparam int SOLO_RECORDS = 2 * CONTEXTS;
  localparam int CONTEXT_COUNT = CONTEXTS;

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
  string test_name = "search";
  string case_name = "";
  string case_folder = "";
  int unsigned seed = 1;
  int max_cycles = 200000;

  // traffic settings, set by the sequence before each phase
  int gap_percent = 0;
  int gap_max = 0;
  int accept_wait_percent = 0;
  int accept_wait_max = 0;
  int stray_percent = 0;
  int decoy_percent = 0;
  int beat_gap_percent = 0;
  int spurious_percent = 0;
  bit reset_garbage = 1'b1;
  bit recycle = 1'b0;
  int release_limit = 0;
  bit withhold = 1'b0;
  bit solo = 1'b0;

  // reset commands from the sequence, carried out by the cycle process
  int reset_requests = 0;
  int reset_served = 0;
  int request_length = 1;
  int request_beat = -1;
  bit request_stray = 1'b0;
  bit reset_waiting = 1'b0;
  int reset_start = NO_CYCLE;
  int release_cycle = NO_CYCLE;
  bit stray_at_release = 1'b0;

  // case contents
  logic [31:0] case_count [2];
  logic [255:0] bank [64];
  logic [191:0] dispatch_record [MAX_RECORDS];
  logic [191:0] expect_record [MAX_RECORDS];
  int record_count = 0;
  int release_order [3*MAX_RECORDS];
  int tag_index [65536];
  logic [15:0] decoy_tag = '0;

  // scoreboard
  int cycle = 0;
  int failures = 0;
  bit reset_seen = 1'b0;
  logic rst_d1 = 1'b1;
  logic rst_d2 = 1'b1;
  bit ignore_d = 1'b1;
  logic request_d = 1'b0;
  int credits = CONTEXT_COUNT;
  int outstanding = 0;
  bit in_flight [MAX_RECORDS];
  int completions [MAX_RECORDS];
  int expected_completions [MAX_RECORDS];
  int dispatches [MAX_RECORDS];
  int queue [QUEUE_SIZE];
  int queue_head = 0;
  int queue_count = 0;
  int released = 0;
  int completed = 0;
  int last_progress = 0;
  int resets_done = 0;

  // dispatch link state
  int disp_beat = 0;
  logic [191:0] disp_current = '0;
  int disp_gap = 0;
  int decoy_beats = 0;
  int decoy_next = 0;
  logic [191:0] decoy_record = '0;

  // hand-back link state
  logic accept_d = 1'b0;
  bit accept_garbage_d = 1'b0;
  int grant_cycle = NO_CYCLE;
  int accept_wait = 0;
  logic [191:0] hb_record = '0;

  // fetch accounting since the last reset
  int reads_seen = 0;
  int reads_expected = 0;
  int row_reads_seen [64];
  int row_reads_expected [64];
  int search_rows [64];
  int search_sequence [MAX_FETCHES];
  int search_gaps [MAX_FETCHES];
  int search_ties = 0;
  int threshold_pops = 0;

  // fetch timing of a search that runs alone
  int solo_rows [MAX_FETCHES];
  int solo_gaps [MAX_FETCHES];
  int solo_fetches = 0;
  int solo_index = 0;
  int solo_last_read = NO_CYCLE;
  int solo_checked = 0;
  int last_read_cycle = NO_CYCLE;

  // figures
  int total_reads = 0;
  int live_cycles = 0;
  int live_reads = 0;
  int first_dispatch_cycle = NO_CYCLE;
  bit virus_window = 1'b0;
  int virus_cycles = 0;
  int virus_reads = 0;
  int virus_live_sum = 0;
  int window_cycles = 0;
  int window_reads = 0;
  int window_live_sum = 0;
  realtime virus_start = 0;
  realtime virus_end = 0;
  int last_completion_cycle = NO_CYCLE;
  int run_start_cycle = 0;

  // random source of the bench, independent of the simulator's
  int unsigned random_state = 32'h1234_5678;
  int unsigned sequence_state = 32'h8765_4321;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int maximum);
    return (maximum <= 0) ? 0 : int'(next_random() % (maximum + 1));
  endfunction

  function automatic int unsigned next_sequence();
    sequence_state ^= sequence_state << 13;
    sequence_state ^= sequence_state >> 17;
    sequence_state ^= sequence_state << 5;
    return sequence_state;
  endfunction

  function automatic int pick_sequence(int maximum);
    return int'(next_sequence() % (maximum + 1));
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  function automatic logic [63:0] random_beat();
    return {next_random(), next_random()};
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

  function automatic string describe_record(logic [191:0] record);
    return $sformatf("tag %h xyz %0d,%0d,%0d root %0d leaf %0d best0 %0d/%0d best1 %0d/%0d best2 %0d/%0d error %0d upper %h",
                     record[15:0], record[27:16], record[39:28], record[51:40], record[57:52], record[64:58],
                     record[100:75], record[74:65], record[136:111], record[110:101], record[172:147],
                     record[146:137], record[173], record[191:174]);
  endfunction

  // reference search of one dispatched record
  function automatic void reference_search(input logic [191:0] record, output logic [191:0] result,
                                           output int fetches);
    logic [35:0] best [3];
    logic [35:0] candidate;
    logic [35:0] swap;
    logic [5:0] stack_row [STACK_DEPTH];
    int stack_bound [STACK_DEPTH];
    int query [3];
    int depth;
    int row;
    int count;
    int distance;
    int difference;
    int axis;
    int split;
    int left;
    int near;
    int far;
    logic [255:0] data;
    logic [45:0] point;
    bit error;
    bit done;
    bit popped;

    for (int i = 0; i < 64; i++) begin
      search_rows[i] = 0;
    end
    search_ties = 0;
    best[0] = record[100:65];
    best[1] = record[136:101];
    best[2] = record[172:137];
    query[0] = int'(record[27:16]);
    query[1] = int'(record[39:28]);
    query[2] = int'(record[51:40]);
    row = int'(record[57:52]);
    depth = 0;
    fetches = 0;
    error = 1'b0;
    done = 1'b0;

    while (!done) begin
      if (fetches == MAX_FETCHES) begin
        error = 1'b1;
        done = 1'b1;
      end else begin
        search_sequence[fetches] = row;
        search_gaps[fetches] = 0;
        fetches++;
        search_rows[row]++;
        data = bank[row];

        // merge the row's points
        count = int'(data[232:230]);
        if (count > SLOTS) begin
          count = SLOTS;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot < count) begin
            point = data[SLOT_BITS*slot +: SLOT_BITS];
            distance = 0;
            difference = int'(point[11:0]) - query[0];
            distance += difference * difference;
            difference = int'(point[23:12]) - query[1];
            distance += difference * difference;
            difference = int'(point[35:24]) - query[2];
            distance += difference * difference;
            candidate = {distance[25:0], point[45:36]};
            if (candidate < best[2]) begin
              best[2] = candidate;
              if (best[2] < best[1]) begin
                swap = best[1];
                best[1] = best[2];
                best[2] = swap;
              end
              if (best[1] < best[0]) begin
                swap = best[0];
                best[0] = best[1];
                best[1] = swap;
              end
            end
          end
        end

        // descend or pop
        axis = int'(data[234:233]);
        if (axis != 3) begin
          split = int'(data[246:235]);
          left = int'(data[252:247]);
          if (left > 62 || row == 63) begin
            error = 1'b1;
            done = 1'b1;
          end else begin
            if (query[axis] < split) begin
              near = left;
              far = row + 1;
            end else begin
              near = row + 1;
              far = left;
            end
            if (depth == STACK_DEPTH) begin
              error = 1'b1;
              done = 1'b1;
            end else begin
              stack_row[depth] = far[5:0];
              stack_bound[depth] = (query[axis] - split) * (query[axis] - split);
              depth++;
              row = near;
              search_gaps[fetches-1] = DESCENT_GAP;
            end
          end
        end else begin
          popped = 1'b0;
          search_gaps[fetches-1] = LEAF_GAP;
          while (depth > 0 && !popped) begin
            depth--;
            if (stack_bound[depth] == int'(best[2][35:10]) || stack_bound[depth] == int'(best[2][35:10]) + 1) begin
              search_ties++;
            end
            if (stack_bound[depth] <= int'(best[2][35:10])) begin
              row = int'(stack_row[depth]);
              popped = 1'b1;
            end else begin
              search_gaps[fetches-1]++;
            end
          end
          if (!popped) begin
            done = 1'b1;
          end
        end
      end
    end

    result = '0;
    result[51:0] = record[51:0];
    result[57:52] = '0;
    result[64:58] = record[64:58];
    result[100:65] = best[0];
    result[136:101] = best[1];
    result[172:137] = best[2];
    result[173] = error;
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("fpi_tile_tb: clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // sample the tile, serve the bank, and drive both links, once a cycle
  always @(posedge clk) begin
    automatic bit closed = !rst_d2;
    automatic bit ignore = !rst_n || !rst_d1;
    automatic bit in_reset = !rst_n;
    automatic int beat = -1;
    automatic int index;
    automatic logic [191:0] reference;
    automatic int fetches;
    automatic bit drive_accept = 1'b0;
    automatic bit garbage_accept = 1'b0;

    if (closed) begin
      reset_seen <= 1'b1;
    end

    // judge the outputs of this cycle
    if (reset_seen || closed) begin
      if ($isunknown({hb_request, hb_valid, hb_first, hb_data, bank_read, bank_addr})) begin
        fail($sformatf("unknown output: hb_request %b hb_valid %b hb_first %b bank_read %b bank_addr %b hb_data %h",
                       hb_request, hb_valid, hb_first, bank_read, bank_addr, hb_data));
      end
      if (closed && (hb_request || hb_valid || bank_read)) begin
        fail($sformatf("output active while the tile is in reset: hb_request %b hb_valid %b bank_read %b",
                       hb_request, hb_valid, bank_read));
      end
      if (!hb_valid && (hb_first || hb_data != '0)) begin
        fail($sformatf("hb_first %b or hb_data %h not zero while hb_valid is low", hb_first, hb_data));
      end
      if (!bank_read && bank_addr != '0) begin
        fail($sformatf("bank_addr %0d not zero while bank_read is low", bank_addr));
      end
    end

    // bank model: the row follows the read by one cycle
    if (bank_read === 1'b1) begin
      bank_row <= bank[bank_addr];
    end else begin
      bank_row <= random_row();
    end

    // count reads outside reset
    if (!ignore && reset_seen && bank_read === 1'b1) begin
      reads_seen++;
      row_reads_seen[bank_addr]++;
      total_reads++;
      last_read_cycle = cycle;
      if (solo) begin
        if (solo_index >= solo_fetches) begin
          fail($sformatf("read of row %0d after the %0d fetches of the search", bank_addr, solo_fetches));
        end else begin
          if (bank_addr != 6'(solo_rows[solo_index])) begin
            fail($sformatf("fetch %0d of the search reads row %0d, expected row %0d", solo_index + 1, bank_addr,
                           solo_rows[solo_index]));
          end
          if (solo_index > 0 && cycle - solo_last_read != solo_gaps[solo_index-1]) begin
            fail($sformatf("fetch %0d of the search (row %0d) came %0d cycles after the last, expected %0d",
                           solo_index + 1, bank_addr, cycle - solo_last_read, solo_gaps[solo_index-1]));
          end
        end
        solo_index++;
        solo_last_read = cycle;
      end
      if (credits == 0) begin
        live_reads++;
      end
      if (outstanding == 0) begin
        fail($sformatf("bank_read of row %0d with no record in the tile", bank_addr));
      end
    end
    if (!ignore && reset_seen && credits == 0) begin
      live_cycles++;
    end

    // Measure the power-virus window from the first to the last cycle with every context taken. A record counts as
    // live from its last dispatch beat to the grant of its hand-back, close to the span in which a context holds it.
    if (test_name == "virus" && !ignore && reset_seen && credits == 0 && !virus_window) begin
      virus_window = 1'b1;
      virus_start = $realtime;
    end
    if (virus_window && !ignore) begin
      window_cycles++;
      window_reads += int'(bank_read === 1'b1);
      window_live_sum += outstanding - int'(disp_beat != 0) - int'(grant_cycle != NO_CYCLE);
      if (credits == 0) begin
        virus_cycles = window_cycles;
        virus_reads = window_reads;
        virus_live_sum = window_live_sum;
        virus_end = $realtime;
      end
    end

    // hand-back link checks
    if (!ignore && reset_seen) begin
      if (accept_d && !accept_garbage_d && hb_request === 1'b1) begin
        grant_cycle = cycle;
      end
      if (grant_cycle != NO_CYCLE && cycle >= grant_cycle + HB_BEAT0 && cycle <= grant_cycle + HB_BEAT0 + 2) begin
        beat = cycle - grant_cycle - HB_BEAT0;
      end
      if (grant_cycle != NO_CYCLE && cycle == grant_cycle + 1 && hb_request !== 1'b1) begin
        fail("hb_request fell in the cycle after the grant");
      end
      if (beat >= 0) begin
        if (hb_valid !== 1'b1 || hb_first !== (beat == 0) || hb_request !== 1'b0) begin
          fail($sformatf("hand-back beat %0d of the grant in cycle %0d: hb_valid %b hb_first %b hb_request %b",
                         beat, grant_cycle, hb_valid, hb_first, hb_request));
        end
        hb_record[64*beat +: 64] = hb_data;
      end else if (hb_valid !== 1'b0) begin
        fail($sformatf("hb_valid high with no grant (last grant in cycle %0d)", grant_cycle));
      end
      if (!ignore_d && request_d === 1'b1 && hb_request === 1'b0 &&
          !(grant_cycle != NO_CYCLE && cycle == grant_cycle + HB_BEAT0)) begin
        fail("hb_request fell without a grant");
      end
      if (hb_request === 1'b1 && outstanding == 0) begin
        fail("hb_request with no record in the tile");
      end

      // take a whole record
      if (beat == 2) begin
        index = tag_index[hb_record[15:0]];
        if (index < 0 || !in_flight[index]) begin
          fail($sformatf("hand-back of a record that is not in the tile: %s", describe_record(hb_record)));
        end else begin
          if (hb_record !== expect_record[index]) begin
            fail($sformatf("case %s record %0d tag %h differs\n  expected %s\n  got      %s\n  expected %h\n  got      %h",
                           case_name, index, hb_record[15:0], describe_record(expect_record[index]),
                           describe_record(hb_record), expect_record[index], hb_record));
          end
          in_flight[index] = 1'b0;
          completions[index]++;
          outstanding--;
          completed++;
          last_progress = cycle;
          last_completion_cycle = cycle;
          if (recycle) begin
            queue[(queue_head + queue_count) % QUEUE_SIZE] = index;
            queue_count++;
          end
        end
        credits++;
        if (credits > CONTEXT_COUNT) begin
          fail($sformatf("credit count %0d above CONTEXTS", credits));
        end
        grant_cycle = NO_CYCLE;
      end
    end
    ignore_d <= ignore;
    request_d <= hb_request;

    // release records to the queue
    while (released < release_limit && released < 3 * record_count) begin
      queue[(queue_head + queue_count) % QUEUE_SIZE] = release_order[released];
      expected_completions[release_order[released]]++;
      queue_count++;
      released++;
    end

    // reset of the top side: requeue every record in flight and give every credit back
    if (in_reset) begin
      for (int i = 0; i < record_count; i++) begin
        if (in_flight[i]) begin
          in_flight[i] = 1'b0;
          queue[(queue_head + queue_count) % QUEUE_SIZE] = i;
          queue_count++;
        end
      end
      outstanding = 0;
      credits = CONTEXT_COUNT;
      grant_cycle = NO_CYCLE;
      disp_beat = 0;
      decoy_beats = 0;
      disp_gap = 0;
      accept_wait = 0;
      reads_seen = 0;
      reads_expected = 0;
      for (int i = 0; i < 64; i++) begin
        row_reads_seen[i] = 0;
        row_reads_expected[i] = 0;
      end
      last_progress = cycle;
    end

    // dispatch link
    disp_valid <= 1'b0;
    disp_first <= 1'b0;
    disp_data <= random_beat();
    if (in_reset) begin
      if (stray_at_release && cycle + 1 == release_cycle) begin
        // A record whose beat 0 falls in the last cycle of reset must be dropped whole.
        decoy_record = dispatch_record[0];
        decoy_record[15:0] = decoy_tag;
        disp_valid <= 1'b1;
        disp_first <= 1'b1;
        disp_data <= decoy_record[63:0];
        decoy_next = 1;
        decoy_beats = 3;
      end else if (reset_garbage) begin
        disp_valid <= chance(50);
        disp_first <= chance(50);
      end
    end else if (disp_beat == 1 || disp_beat == 2) begin
      if (chance(beat_gap_percent)) begin
        // idle cycle inside a record, which the tile tolerates
      end else begin
        disp_valid <= 1'b1;
        disp_data <= disp_current[64*disp_beat +: 64];
        disp_beat = (disp_beat == 2) ? 0 : disp_beat + 1;
      end
    end else if (decoy_next > 0 && decoy_next < decoy_beats) begin
      disp_valid <= 1'b1;
      disp_data <= decoy_record[64*decoy_next +: 64];
      decoy_next++;
    end else begin
      automatic bit first_after_reset = !rst_d1;
      decoy_next = 0;
      decoy_beats = 0;
      if (disp_gap > 0 && !first_after_reset) begin
        disp_gap--;
      end else if (credits > 0 && queue_count > 0 && in_flight[queue[queue_head]]) begin
        // A record is never in the tile twice, so its second copy goes to the back of the queue.
        queue[(queue_head + queue_count) % QUEUE_SIZE] = queue[queue_head];
        queue_head = (queue_head + 1) % QUEUE_SIZE;
      end else if (credits > 0 && queue_count > 0) begin
        index = queue[queue_head];
        if (!first_after_reset && chance(decoy_percent)) begin
          // Start a record that is abandoned by the next beat 0.
          decoy_record = dispatch_record[index];
          decoy_record[15:0] = decoy_tag;
          decoy_beats = 1 + pick(1);
          decoy_next = 1;
          disp_valid <= 1'b1;
          disp_first <= 1'b1;
          disp_data <= decoy_record[63:0];
        end else begin
          queue_head = (queue_head + 1) % QUEUE_SIZE;
          queue_count--;
          disp_current = dispatch_record[index];
          disp_current[191:173] = 19'(next_random());
          in_flight[index] = 1'b1;
          dispatches[index]++;
          credits--;
          outstanding++;
          last_progress = cycle;
          if (first_dispatch_cycle == NO_CYCLE) begin
            first_dispatch_cycle = cycle + 1;
          end
          reference_search(disp_current, reference, fetches);
          reads_expected += fetches;
          if (solo) begin
            for (int i = 0; i < fetches; i++) begin
              solo_rows[i] = search_sequence[i];
              solo_gaps[i] = search_gaps[i];
            end
            solo_fetches = fetches;
            solo_index = 0;
            solo_last_read = NO_CYCLE;
          end
          threshold_pops += search_ties;
          for (int i = 0; i < 64; i++) begin
            row_reads_expected[i] += search_rows[i];
          end
          disp_valid <= 1'b1;
          disp_first <= 1'b1;
          disp_data <= disp_current[63:0];
          disp_beat = 1;
          disp_gap = chance(gap_percent) ? 1 + pick(gap_max - 1) : 0;
        end
      end else if (chance(stray_percent)) begin
        disp_valid <= 1'b1;
      end
    end

    // hand-back responder
    if (in_reset) begin
      garbage_accept = reset_garbage && chance(50);
      drive_accept = garbage_accept;
    end else if (grant_cycle != NO_CYCLE || withhold) begin
      drive_accept = 1'b0;
    end else if (hb_request === 1'b1 && !ignore) begin
      if (accept_wait > 0) begin
        accept_wait--;
      end else begin
        drive_accept = 1'b1;
        accept_wait = chance(accept_wait_percent) ? 1 + pick(accept_wait_max - 1) : 0;
      end
    end else begin
      // The tile ignores a grant in a cycle in which hb_request is low.
      drive_accept = chance(spurious_percent);
    end
    hb_accept <= drive_accept;
    accept_d <= drive_accept;
    accept_garbage_d <= garbage_accept;

    // reset control: start a commanded reset in the next cycle, or in a beat of the next grant
    if (reset_requests != reset_served && !reset_waiting && reset_start == NO_CYCLE) begin
      reset_waiting = 1'b1;
    end
    if (reset_waiting) begin
      if (request_beat < 0) begin
        reset_start = cycle + 1;
      end else if (grant_cycle == cycle && credits == 0) begin
        reset_start = cycle + HB_BEAT0 + request_beat;
      end
      if (reset_start != NO_CYCLE) begin
        reset_waiting = 1'b0;
        release_cycle = reset_start + request_length;
        stray_at_release = request_stray;
      end
    end
    if (reset_start != NO_CYCLE && cycle + 1 >= reset_start) begin
      if (cycle + 1 < release_cycle) begin
        rst_n <= 1'b0;
      end else begin
        rst_n <= 1'b1;
        reset_start = NO_CYCLE;
        reset_served++;
        resets_done++;
        $display("fpi_tile_tb: reset for %0d cycles%s, released in cycle %0d, %0d records back",
                 request_length, (request_beat < 0) ? "" : $sformatf(" from hand-back beat %0d", request_beat),
                 cycle + 1, completed);
      end
    end

    scan_in <= 8'(next_random());
    rst_d1 <= rst_n;
    rst_d2 <= rst_d1;
    cycle <= cycle + 1;

    // watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $finish;
    end
    if ((outstanding > 0 || queue_count > 0) && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles, %0d records in the tile, %0d queued",
                     STALL_LIMIT, outstanding, queue_count));
      $finish;
    end
  end

  // noise in unused slots, in the top bits, in leaf rows' child fields, and counts of 6 and 7 for 5
  task automatic scramble_bank();
    logic [255:0] row;
    int count;

    for (int i = 0; i < 64; i++) begin
      row = bank[i];
      count = int'(row[232:230]);
      if (count > SLOTS) begin
        count = SLOTS;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot >= count) begin
          row[SLOT_BITS*slot +: 32] = next_sequence();
          row[SLOT_BITS*slot + 32 +: 14] = 14'(next_sequence());
        end
      end
      if (count == SLOTS) begin
        row[232:230] = 3'(SLOTS + pick_sequence(2));
      end
      if (row[234:233] == AXIS_LEAF) begin
        row[252:235] = 18'(next_sequence());
      end
      row[255:253] = 3'(next_sequence());
      bank[i] = row;
    end
  endtask

  // load a case and check it against the bench's own reference search
  task automatic load_case();
    logic [191:0] reference;
    int fetches;
    int mismatches;

    case_folder = {"tests/cases/tile/", case_name};
    case_count[0] = 32'hFFFF_FFFF;
    case_count[1] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/count.hex"}, case_count);
    if (case_count[0] == 32'hFFFF_FFFF || case_count[0] == 0 || case_count[0] > MAX_RECORDS) begin
      fail($sformatf("case %s: no usable count.hex in %s", case_name, case_folder));
      $finish;
    end
    if (case_count[1] != case_count[0]) begin
      fail($sformatf("case %s: %0d records but %0d hand-backs", case_name, case_count[0], case_count[1]));
    end
    record_count = int'(case_count[0]);
    for (int i = 0; i < 64; i++) begin
      bank[i] = 'x;
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      dispatch_record[i] = 'x;
      expect_record[i] = 'x;
      in_flight[i] = 1'b0;
      completions[i] = 0;
      expected_completions[i] = 0;
      dispatches[i] = 0;
    end
    $readmemh({case_folder, "/bank.hex"}, bank);
    $readmemh({case_folder, "/disp.hex"}, dispatch_record);
    $readmemh({case_folder, "/expect.hex"}, expect_record);
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(bank[i])) begin
        fail($sformatf("case %s: bank row %0d missing", case_name, i));
        $finish;
      end
    end

    // Fill the fields that the tile must ignore with noise in every run but search, which keeps the case as written.
    if (test_name != "search") begin
      scramble_bank();
    end

    // index the tags and pick one that the case does not use
    for (int i = 0; i < 65536; i++) begin
      tag_index[i] = -1;
    end
    for (int i = 0; i < record_count; i++) begin
      if ($isunknown(dispatch_record[i]) || $isunknown(expect_record[i])) begin
        fail($sformatf("case %s: record %0d missing", case_name, i));
        $finish;
      end
      if (tag_index[dispatch_record[i][15:0]] >= 0) begin
        fail($sformatf("case %s: tag %h used twice", case_name, dispatch_record[i][15:0]));
      end
      if (expect_record[i][15:0] != dispatch_record[i][15:0]) begin
        fail($sformatf("case %s: record %0d expects tag %h", case_name, i, expect_record[i][15:0]));
      end
      tag_index[dispatch_record[i][15:0]] = i;
    end
    // case order first, then a shuffled second pass, then case order again for the searches that run alone
    for (int i = 0; i < record_count; i++) begin
      release_order[i] = i;
      release_order[record_count + i] = i;
      release_order[2 * record_count + i] = i;
    end
    for (int i = record_count - 1; i > 0; i--) begin
      automatic int j = pick_sequence(i);
      automatic int swap = release_order[record_count + i];
      release_order[record_count + i] = release_order[record_count + j];
      release_order[record_count + j] = swap;
    end

    decoy_tag = 16'hFFFF;
    while (tag_index[decoy_tag] >= 0) begin
      decoy_tag--;
    end

    mismatches = 0;
    for (int i = 0; i < record_count; i++) begin
      reference_search(dispatch_record[i], reference, fetches);
      if (reference !== expect_record[i]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("case %s record %0d: the bench's reference search disagrees with expect.hex\n  case  %s\n  bench %s",
                         case_name, i, describe_record(expect_record[i]), describe_record(reference)));
        end
      end
    end
    $display("fpi_tile_tb: case %s, %0d records, bank and expected records read", case_name, record_count);
  endtask

  // sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold rst_n low for the given cycles, from the next cycle or from a beat of the next grant.
  task automatic reset_tile(int length, int beat, bit stray);
    request_length = length;
    request_beat = beat;
    request_stray = stray;
    reset_requests++;
    while (reset_served != reset_requests) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic wait_live();
    int waited;

    waited = 0;
    while (credits != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (credits != 0) begin
      fail("the contexts never all became live");
    end
  endtask

  task automatic wait_drained();
    while (!(released >= release_limit && queue_count == 0 && outstanding == 0 && disp_beat == 0 &&
             decoy_beats == 0)) begin
      @(posedge clk);
    end
  endtask

  // Let the released records run one at a time, each into the next free context while grants are held back,
  // so that every context's fetches can be held to the fetch pipeline's timing.
  task automatic run_solo(int count);
    int group_start;

    traffic(0, 0, 0, 0, 0, 0);
    solo = 1'b1;
    group_start = 0;
    while (group_start < count && group_start < record_count) begin
      withhold = 1'b1;
      for (int c = 0; c < CONTEXT_COUNT && group_start + c < count && group_start + c < record_count; c++) begin
        release_limit = 2 * record_count + group_start + c + 1;
        while (queue_count > 0 || disp_beat != 0 || solo_index == 0 || cycle - last_read_cycle < QUIET_CYCLES) begin
          @(posedge clk);
        end
        if (solo_index != solo_fetches) begin
          fail($sformatf("a search alone made %0d fetches, expected %0d", solo_index, solo_fetches));
        end
        solo_checked++;
        solo_index = 0;
      end
      withhold = 1'b0;
      wait_drained();
      group_start += CONTEXT_COUNT;
    end
    solo = 1'b0;
    $display("fpi_tile_tb: %0d searches run alone, each fetch at its pipeline time", solo_checked);
  endtask

  // compare the reads since the last reset with the reference searches
  task automatic check_reads(string label);
    int wrong_rows;

    wrong_rows = 0;
    for (int i = 0; i < 64; i++) begin
      if (row_reads_seen[i] != row_reads_expected[i]) begin
        wrong_rows++;
        if (wrong_rows <= 4) begin
          fail($sformatf("%s: row %0d read %0d times, the searches fetch it %0d times", label, i,
                         row_reads_seen[i], row_reads_expected[i]));
        end
      end
    end
    if (reads_seen != reads_expected) begin
      fail($sformatf("%s: %0d bank reads, the searches fetch %0d rows", label, reads_seen, reads_expected));
    end
    $display("fpi_tile_tb: %s, %0d bank reads match the searches", label, reads_seen);
  endtask

  // final checks: every record back exactly once
  task automatic check_complete();
    int missing;

    missing = 0;
    for (int i = 0; i < record_count; i++) begin
      if ((test_name == "virus" ? completions[i] < 1 : completions[i] != expected_completions[i]) || in_flight[i]) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("record %0d tag %h came back %0d times", i, dispatch_record[i][15:0], completions[i]));
        end
      end
      if (dispatches[i] != completions[i] + (in_flight[i] ? 1 : 0) && resets_done <= 1) begin
        fail($sformatf("record %0d tag %h dispatched %0d times, back %0d times", i, dispatch_record[i][15:0],
                       dispatches[i], completions[i]));
      end
    end
    if (credits != CONTEXT_COUNT) begin
      fail($sformatf("%0d credits at the end, CONTEXTS is %0d", credits, CONTEXT_COUNT));
    end
  endtask

  task automatic print_rate(string label);
    int span;

    span = last_completion_cycle - first_dispatch_cycle + 1;
    $display("FIGURE %s_records %0d", label, completed);
    $display("FIGURE %s_span_cycles %0d", label, span);
    $display("FIGURE %s_cycles_per_record %0.2f", label, real'(span) / real'(completed));
    $display("FIGURE %s_reads_per_cycle %0.3f", label, real'(total_reads) / real'(span));
  endtask

  // settings of the traffic
  task automatic traffic(int gaps, int waits, int strays, int decoys, int beat_gaps, int spurious);
    gap_percent = gaps;
    gap_max = 12;
    accept_wait_percent = waits;
    accept_wait_max = (strays > 0) ? 40 : 10;
    stray_percent = strays;
    decoy_percent = decoys;
    beat_gap_percent = beat_gaps;
    spurious_percent = spurious;
  endtask

  // run sequences
  initial begin
    automatic string default_case;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state << 5) ^ (random_state >> 27) ^ int'(test_name[i]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    sequence_state = random_state;
    default_case = test_name;
    if (test_name.len() >= 5 && test_name.substr(0, 4) == "reset") begin
      default_case = "search";
    end
    if (test_name == "protocol") begin
      default_case = "search";
    end
    case_name = default_case;
    void'($value$plusargs("case=%s", case_name));
    $display("fpi_tile_tb: test %s, case %s, seed %0d, CONTEXTS %0d", test_name, case_name, seed, CONTEXT_COUNT);
    load_case();

    release_limit = record_count;

    if (test_name == "virus") begin
      // every context live and fetching until the live cycles are reached
      traffic(0, 0, 0, 0, 0, 0);
      recycle = 1'b1;
      reset_tile(4, -1, 1'b0);
      run_start_cycle = cycle;
      while (live_cycles < VIRUS_LIVE_CYCLES) begin
        @(posedge clk);
      end
      recycle = 1'b0;
      wait_drained();
      wait_cycles(20);
      check_reads("virus");
      $display("FIGURE cycles %0d", cycle - run_start_cycle);
      $display("FIGURE fetch_cycles %0d", total_reads);
      $display("FIGURE live_cycles %0d", live_cycles);
      $display("FIGURE live_fetch_cycles %0d", live_reads);
      $display("FIGURE live_fetch_percent %0.1f", 100.0 * real'(live_reads) / real'(live_cycles));
      print_rate("virus");

      // Hold the window of full load to the bounds
      $display("FIGURE virus_start_ns %0.1f", virus_start);
      $display("FIGURE virus_end_ns %0.1f", virus_end);
      $display("FIGURE virus_window_cycles %0d", virus_cycles);
      $display("FIGURE virus_fetch_share %0.4f", real'(virus_reads) / real'(virus_cycles));
      $display("FIGURE virus_live_contexts %0.3f", real'(virus_live_sum) / real'(virus_cycles));
      $display("FIGURE virus_run_fetch_share %0.4f", real'(total_reads) / real'(cycle));
      if (virus_cycles < VIRUS_LIVE_CYCLES) begin
        fail($sformatf("full load lasted %0d cycles, fewer than %0d", virus_cycles, VIRUS_LIVE_CYCLES));
      end
      if (real'(virus_reads) < VIRUS_FETCH_SHARE * real'(virus_cycles)) begin
        fail($sformatf("bank fetches in %0d of %0d cycles, below a share of %0.2f", virus_reads, virus_cycles,
                       VIRUS_FETCH_SHARE));
      end
      if (real'(virus_live_sum) < VIRUS_LIVE_CONTEXTS * real'(virus_cycles)) begin
        fail($sformatf("%0.3f live contexts on average, below %0.2f", real'(virus_live_sum) / real'(virus_cycles),
                       VIRUS_LIVE_CONTEXTS));
      end
    end else if (test_name == "reset_idle") begin
      // resets with nothing in flight, each followed by a dispatch in its first cycle
      traffic(30, 30, 0, 0, 0, 2);
      release_limit = record_count / 3;
      reset_tile(3, -1, 1'b0);
      wait_drained();
      wait_cycles(30);
      check_reads("before the second reset");
      release_limit = 2 * record_count / 3;
      reset_tile(3, -1, 1'b0);
      wait_drained();
      wait_cycles(30);
      check_reads("after the second reset");
      release_limit = record_count;
      reset_tile(1, -1, 1'b1);
      wait_drained();
      wait_cycles(30);
      check_reads("after the third reset");
    end else if (test_name == "reset_traffic") begin
      // resets with every context live and a hand-back on the link
      traffic(10, 30, 0, 0, 0, 2);
      reset_tile(3, -1, 1'b0);
      reset_tile(5, 1, 1'b0);
      wait_live();
      wait_cycles(3 + pick_sequence(40));
      reset_tile(2, -1, 1'b0);
      wait_drained();
      wait_cycles(30);
      check_reads("after the resets");
    end else if (test_name == "reset_pulse") begin
      // one-cycle resets in each hand-back beat
      traffic(10, 20, 0, 0, 0, 2);
      reset_tile(1, -1, 1'b0);
      for (int beat = 0; beat < 3; beat++) begin
        reset_tile(1, beat, 1'b0);
        wait_cycles(20 + 17 * beat);
      end
      wait_drained();
      wait_cycles(30);
      check_reads("after the pulses");
    end else begin
      // every record twice, the second time in a shuffled order
      release_limit = 2 * record_count;
      if (test_name == "search") begin
        traffic(0, 0, 0, 0, 0, 0);
      end else if (test_name == "protocol") begin
        traffic(30, 40, 20, 25, 15, 10);
      end else begin
        traffic(25, 35, 0, 0, 0, 3);
      end
      reset_tile(4, -1, 1'b0);
      if (test_name == "protocol") begin
        // Hold every grant back until all contexts have finished and wait to hand back.
        wait_cycles(300);
        withhold = 1'b1;
        wait_cycles(400);
        $display("fpi_tile_tb: grants held back for 400 cycles, %0d records in the tile", outstanding);
        withhold = 1'b0;
      end
      wait_drained();
      wait_cycles(40);
      check_reads(test_name);
      if (test_name == "search" || test_name == "deep") begin
        print_rate(test_name);
      end
      run_solo(SOLO_RECORDS);
      check_reads("after the searches run alone");
    end

    // quiet tail with stray grants, then the verdict
    traffic(0, 0, 0, 0, 0, 30);
    wait_cycles(60);
    check_complete();
    $display("fpi_tile_tb: %0d records back, %0d bank reads, %0d resets, %0d pops at the prune threshold",
             completed, total_reads, resets_done, threshold_pops);
    if (test_name != "virus") begin
      $display("FIGURE cycles %0d", cycle);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
