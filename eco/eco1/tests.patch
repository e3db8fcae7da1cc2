diff --git a/tb/tile/fpi_tile_tb.sv b/tb/tile/fpi_tile_eco1_tb.sv
similarity index 83%
copy from tb/tile/fpi_tile_tb.sv
copy to tb/tile/fpi_tile_eco1_tb.sv
index 724f11b..1c68270 100644
--- a/tb/tile/fpi_tile_tb.sv
+++ b/tb/tile/fpi_tile_eco1_tb.sv
@@ -1,6 +1,6 @@
-// Search tile testbench
+// Search tile testbench for ECO 1
 
-module fpi_tile_tb;
+module fpi_tile_eco1_tb;
 
   import fpi_pkg::*;
 
@@ -18,6 +18,9 @@ module fpi_tile_tb;
   localparam int QUIET_CYCLES = 30;
   localparam int SOLO_RECORDS = 2 * CONTEXTS;
   localparam int CONTEXT_COUNT = CONTEXTS;
+  localparam int SPACING_ROUNDS = 3;
+  localparam int SPACING_STREAM = 64;
+  localparam int SPACING_LIMIT = 4;
 
   // clock and reset
   real period_ns = 1.0;
@@ -81,6 +84,12 @@ module fpi_tile_tb;
   bit withhold = 1'b0;
   bit solo = 1'b0;
 
+  // ECO 1 responder: follow-up grants in the cycle of beat 2
+  bit follow_grants = 1'b0;
+  int follow_percent = 100;
+  bit all_finished = 1'b0;
+  bit spacing_measure = 1'b0;
+
   // reset commands from the sequence, carried out by the cycle process
   int reset_requests = 0;
   int reset_served = 0;
@@ -138,6 +147,18 @@ module fpi_tile_tb;
   int grant_cycle = NO_CYCLE;
   int accept_wait = 0;
   logic [191:0] hb_record = '0;
+  int follow_cycle = NO_CYCLE;
+  logic follow_d = 1'b0;
+  int follow_given = 0;
+  int follow_refused = 0;
+  int follow_voided = 0;
+  int lost_records = 0;
+
+  // spacing of beat 0 while records wait
+  int spacing_previous = NO_CYCLE;
+  int spacing_sum = 0;
+  int spacing_count = 0;
+  int spacing_order [MAX_RECORDS];
 
   // fetch accounting since the last reset
   int reads_seen = 0;
@@ -381,7 +402,7 @@ module fpi_tile_tb;
   // clock
   initial begin
     if ($value$plusargs("period_ns=%f", period_ns)) begin
-      $display("fpi_tile_tb: clock period %0.3f ns", period_ns);
+      $display("fpi_tile_eco1_tb: clock period %0.3f ns", period_ns);
     end
     forever begin
       #(period_ns / 2.0);
@@ -400,6 +421,7 @@ module fpi_tile_tb;
     automatic int fetches;
     automatic bit drive_accept = 1'b0;
     automatic bit garbage_accept = 1'b0;
+    automatic bit follow_accept = 1'b0;
 
     if (closed) begin
       reset_seen <= 1'b1;
@@ -486,6 +508,20 @@ module fpi_tile_tb;
       if (accept_d && !accept_garbage_d && hb_request === 1'b1) begin
         grant_cycle = cycle;
       end
+
+      // A follow-up grant in the cycle of beat 2 counts when hb_request is high in the cycle after it.
+      if (follow_cycle != NO_CYCLE && cycle == follow_cycle + 1) begin
+        if (hb_request === 1'b1) begin
+          grant_cycle = follow_cycle;
+          follow_given++;
+        end else begin
+          follow_voided++;
+          if (all_finished && outstanding > 0) begin
+            fail($sformatf("follow-up grant void with %0d finished records in the tile", outstanding));
+          end
+        end
+        follow_cycle = NO_CYCLE;
+      end
       if (grant_cycle != NO_CYCLE && cycle >= grant_cycle + HB_BEAT0 && cycle <= grant_cycle + HB_BEAT0 + 2) begin
         beat = cycle - grant_cycle - HB_BEAT0;
       end
@@ -498,6 +534,13 @@ module fpi_tile_tb;
                          beat, grant_cycle, hb_valid, hb_first, hb_request));
         end
         hb_record[64*beat +: 64] = hb_data;
+        if (beat == 0 && spacing_measure) begin
+          if (spacing_previous != NO_CYCLE) begin
+            spacing_sum += cycle - spacing_previous;
+            spacing_count++;
+          end
+          spacing_previous = (outstanding >= 2) ? cycle : NO_CYCLE;
+        end
       end else if (hb_valid !== 1'b0) begin
         fail($sformatf("hb_valid high with no grant (last grant in cycle %0d)", grant_cycle));
       end
@@ -531,11 +574,16 @@ module fpi_tile_tb;
             queue_count++;
           end
         end
+        // The credit comes back with beat 2 at the pins, so the next beat 0 can follow in A+5. That is a cycle
+        // ahead of ECO 1's top, whose credit returns with beat 0 and whose dispatch reaches the pins in A+6.
         credits++;
         if (credits > CONTEXT_COUNT) begin
           fail($sformatf("credit count %0d above CONTEXTS", credits));
         end
         grant_cycle = NO_CYCLE;
+        if (follow_d) begin
+          follow_cycle = cycle;
+        end
       end
     end
     ignore_d <= ignore;
@@ -554,6 +602,7 @@ module fpi_tile_tb;
       for (int i = 0; i < record_count; i++) begin
         if (in_flight[i]) begin
           in_flight[i] = 1'b0;
+          lost_records++;
           queue[(queue_head + queue_count) % QUEUE_SIZE] = i;
           queue_count++;
         end
@@ -668,7 +717,15 @@ module fpi_tile_tb;
     if (in_reset) begin
       garbage_accept = reset_garbage && chance(50);
       drive_accept = garbage_accept;
-    end else if (grant_cycle != NO_CYCLE || withhold) begin
+    end else if (follow_grants && !withhold && grant_cycle != NO_CYCLE && cycle == grant_cycle + HB_BEAT0 + 1) begin
+      // offer the follow-up grant for the cycle of beat 2
+      if (chance(follow_percent)) begin
+        drive_accept = 1'b1;
+        follow_accept = 1'b1;
+      end else begin
+        follow_refused++;
+      end
+    end else if (grant_cycle != NO_CYCLE || follow_cycle != NO_CYCLE || withhold) begin
       drive_accept = 1'b0;
     end else if (hb_request === 1'b1 && !ignore) begin
       if (accept_wait > 0) begin
@@ -684,6 +741,7 @@ module fpi_tile_tb;
     hb_accept <= drive_accept;
     accept_d <= drive_accept;
     accept_garbage_d <= garbage_accept;
+    follow_d <= follow_accept;
 
     // reset control: start a commanded reset in the next cycle, or in a beat of the next grant
     if (reset_requests != reset_served && !reset_waiting && reset_start == NO_CYCLE) begin
@@ -709,7 +767,7 @@ module fpi_tile_tb;
         reset_start = NO_CYCLE;
         reset_served++;
         resets_done++;
-        $display("fpi_tile_tb: reset for %0d cycles%s, released in cycle %0d, %0d records back",
+        $display("fpi_tile_eco1_tb: reset for %0d cycles%s, released in cycle %0d, %0d records back",
                  request_length, (request_beat < 0) ? "" : $sformatf(" from hand-back beat %0d", request_beat),
                  cycle + 1, completed);
       end
@@ -850,7 +908,7 @@ module fpi_tile_tb;
         end
       end
     end
-    $display("fpi_tile_tb: case %s, %0d records, bank and expected records read", case_name, record_count);
+    $display("fpi_tile_eco1_tb: case %s, %0d records, bank and expected records read", case_name, record_count);
   endtask
 
   // sequence helpers
@@ -916,7 +974,7 @@ module fpi_tile_tb;
       group_start += CONTEXT_COUNT;
     end
     solo = 1'b0;
-    $display("fpi_tile_tb: %0d searches run alone, each fetch at its pipeline time", solo_checked);
+    $display("fpi_tile_eco1_tb: %0d searches run alone, each fetch at its pipeline time", solo_checked);
   endtask
 
   // compare the reads since the last reset with the reference searches
@@ -936,7 +994,7 @@ module fpi_tile_tb;
     if (reads_seen != reads_expected) begin
       fail($sformatf("%s: %0d bank reads, the searches fetch %0d rows", label, reads_seen, reads_expected));
     end
-    $display("fpi_tile_tb: %s, %0d bank reads match the searches", label, reads_seen);
+    $display("fpi_tile_eco1_tb: %s, %0d bank reads match the searches", label, reads_seen);
   endtask
 
   // final checks: every record back exactly once
@@ -951,7 +1009,7 @@ module fpi_tile_tb;
           fail($sformatf("record %0d tag %h came back %0d times", i, dispatch_record[i][15:0], completions[i]));
         end
       end
-      if (dispatches[i] != completions[i] + (in_flight[i] ? 1 : 0) && resets_done <= 1) begin
+      if (dispatches[i] != completions[i] + (in_flight[i] ? 1 : 0) && lost_records == 0) begin
         fail($sformatf("record %0d tag %h dispatched %0d times, back %0d times", i, dispatch_record[i][15:0],
                        dispatches[i], completions[i]));
       end
@@ -971,6 +1029,116 @@ module fpi_tile_tb;
     $display("FIGURE %s_reads_per_cycle %0.3f", label, real'(total_reads) / real'(span));
   endtask
 
+  // queue one record of the case
+  function automatic void queue_record(int index);
+    queue[(queue_head + queue_count) % QUEUE_SIZE] = index;
+    queue_count++;
+    expected_completions[index]++;
+  endfunction
+
+  // Let CONTEXTS records finish with grants held back, then answer every request and follow-up at once.
+  task automatic spacing_round(int first, bit measure);
+    int waited;
+
+    withhold = 1'b1;
+    for (int c = 0; c < CONTEXT_COUNT; c++) begin
+      queue_record(spacing_order[first + c]);
+    end
+    waited = 0;
+    while (!(queue_count == 0 && disp_beat == 0 && outstanding == CONTEXT_COUNT && reads_seen == reads_expected &&
+             cycle - last_read_cycle >= QUIET_CYCLES) && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 5000) begin
+      fail($sformatf("%0d records in the tile and %0d of %0d reads after 5000 cycles", outstanding, reads_seen,
+                     reads_expected));
+    end
+    if (hb_request !== 1'b1) begin
+      fail("every context finished, but hb_request is low");
+    end
+    all_finished = 1'b1;
+    spacing_measure = measure;
+    withhold = 1'b0;
+    while (outstanding > 0 || grant_cycle != NO_CYCLE) begin
+      @(posedge clk);
+    end
+    wait_cycles(8);
+    all_finished = 1'b0;
+    spacing_measure = 1'b0;
+  endtask
+
+  // Hand back every context of the tile back to back, as ECO 1's top grants them
+  task automatic run_spacing();
+    int fetch_count [MAX_RECORDS];
+    logic [191:0] reference;
+    int fetches;
+    int given_before;
+    int voided_before;
+    real spacing;
+
+    // rank the records by the length of their searches
+    for (int i = 0; i < record_count; i++) begin
+      reference_search(dispatch_record[i], reference, fetches);
+      fetch_count[i] = fetches;
+      spacing_order[i] = i;
+    end
+    for (int i = 0; i < (SPACING_ROUNDS + 1) * CONTEXT_COUNT && i < record_count; i++) begin
+      for (int j = i + 1; j < record_count; j++) begin
+        if (fetch_count[spacing_order[j]] < fetch_count[spacing_order[i]]) begin
+          automatic int swap = spacing_order[i];
+          spacing_order[i] = spacing_order[j];
+          spacing_order[j] = swap;
+        end
+      end
+    end
+    if (record_count < (SPACING_ROUNDS + 1) * CONTEXT_COUNT) begin
+      fail($sformatf("case %s has %0d records, too few for the spacing rounds", case_name, record_count));
+      return;
+    end
+
+    // ideal grants, measured
+    traffic(0, 0, 0, 0, 0, 0);
+    follow_grants = 1'b1;
+    follow_percent = 100;
+    given_before = follow_given;
+    voided_before = follow_voided;
+    for (int round = 0; round < SPACING_ROUNDS - 1; round++) begin
+      spacing_round(round * CONTEXT_COUNT, 1'b1);
+    end
+    spacing = (spacing_count > 0) ? real'(spacing_sum) / real'(spacing_count) : 0.0;
+    $display("fpi_tile_eco1_tb: %0d rounds of %0d finished contexts, %0d follow-up grants, %0d spacings of beat 0 over %0d cycles",
+             SPACING_ROUNDS - 1, CONTEXT_COUNT, follow_given - given_before, spacing_count, spacing_sum);
+    $display("FIGURE handback_spacing_cycles %0.2f", spacing);
+    if (spacing_count < (SPACING_ROUNDS - 1) * (CONTEXT_COUNT - 1)) begin
+      fail($sformatf("only %0d spacings measured", spacing_count));
+    end
+    if (follow_given - given_before != (SPACING_ROUNDS - 1) * (CONTEXT_COUNT - 1) ||
+        follow_voided - voided_before != SPACING_ROUNDS - 1) begin
+      fail($sformatf("%0d follow-up grants taken and %0d void, expected %0d and %0d", follow_given - given_before,
+                     follow_voided - voided_before, (SPACING_ROUNDS - 1) * (CONTEXT_COUNT - 1), SPACING_ROUNDS - 1));
+    end
+    if (spacing_sum > SPACING_LIMIT * spacing_count) begin
+      fail($sformatf("beat 0 every %0.2f cycles while records wait, above %0d", spacing, SPACING_LIMIT));
+    end
+
+    // follow-ups refused at random and late normal grants
+    traffic(0, 40, 0, 0, 0, 0);
+    follow_percent = 50;
+    spacing_round((SPACING_ROUNDS - 1) * CONTEXT_COUNT, 1'b0);
+
+    // a stream of records with searches ending while others are handed back
+    traffic(10, 20, 0, 0, 0, 0);
+    follow_percent = 80;
+    for (int i = 0; i < SPACING_STREAM && i < record_count; i++) begin
+      queue_record(i);
+    end
+    wait_drained();
+    follow_grants = 1'b0;
+    $display("fpi_tile_eco1_tb: %0d follow-up grants taken, %0d refused, %0d void", follow_given, follow_refused,
+             follow_voided);
+  endtask
+
   // settings of the traffic
   task automatic traffic(int gaps, int waits, int strays, int decoys, int beat_gaps, int spurious);
     gap_percent = gaps;
@@ -1006,7 +1174,7 @@ module fpi_tile_tb;
     end
     case_name = default_case;
     void'($value$plusargs("case=%s", case_name));
-    $display("fpi_tile_tb: test %s, case %s, seed %0d, CONTEXTS %0d", test_name, case_name, seed, CONTEXT_COUNT);
+    $display("fpi_tile_eco1_tb: test %s, case %s, seed %0d, CONTEXTS %0d", test_name, case_name, seed, CONTEXT_COUNT);
     load_case();
 
     release_limit = record_count;
@@ -1105,7 +1273,7 @@ module fpi_tile_tb;
         wait_cycles(300);
         withhold = 1'b1;
         wait_cycles(400);
-        $display("fpi_tile_tb: grants held back for 400 cycles, %0d records in the tile", outstanding);
+        $display("fpi_tile_eco1_tb: grants held back for 400 cycles, %0d records in the tile", outstanding);
         withhold = 1'b0;
       end
       wait_drained();
@@ -1116,13 +1284,18 @@ module fpi_tile_tb;
       end
       run_solo(SOLO_RECORDS);
       check_reads("after the searches run alone");
+      if (test_name == "protocol") begin
+        reset_tile(4, -1, 1'b0);
+        run_spacing();
+        check_reads("after the hand-back spacing");
+      end
     end
 
     // quiet tail with stray grants, then the verdict
     traffic(0, 0, 0, 0, 0, 30);
     wait_cycles(60);
     check_complete();
-    $display("fpi_tile_tb: %0d records back, %0d bank reads, %0d resets, %0d pops at the prune threshold",
+    $display("fpi_tile_eco1_tb: %0d records back, %0d bank reads, %0d resets, %0d pops at the prune threshold",
              completed, total_reads, resets_done, threshold_pops);
     if (test_name != "virus") begin
       $display("FIGURE cycles %0d", cycle);
diff --git a/tb/top/fpi_top_tb.sv b/tb/top/fpi_top_eco1_tb.sv
similarity index 78%
copy from tb/top/fpi_top_tb.sv
copy to tb/top/fpi_top_eco1_tb.sv
index cd9f6ac..2278d09 100644
--- a/tb/top/fpi_top_tb.sv
+++ b/tb/top/fpi_top_eco1_tb.sv
@@ -1,6 +1,6 @@
-// Agadir-FPI top testbench
+// Agadir-FPI top testbench for ECO 1
 
-module fpi_top_tb;
+module fpi_top_eco1_tb;
 
   import fpi_pkg::*;
 
@@ -20,6 +20,21 @@ module fpi_top_tb;
   localparam int RESULT_FRAME = 4;
   localparam int COORDINATE_BITS = 36;
 
+  // Raster order over the sustained set's ground plane, and the hand-back runs on the one-tile set
+  localparam int RASTER_LINES = 8;
+  localparam int RASTER_LENGTH = 256;
+  localparam int RASTER_X = 512;
+  localparam int RASTER_X_STEP = 12;
+  localparam int RASTER_Y = 1000;
+  localparam int RASTER_Y_STEP = 280;
+  localparam int RASTER_Z = 400;
+  localparam logic [15:0] RASTER_TAG = 16'hA000;
+  localparam logic [15:0] ONE_TILE_TAG = 16'h4000;
+  localparam int ONE_TILE_X_MAX = 4000;
+  localparam int RESET_TRIALS = 32;
+  localparam int RESET_EARLIEST = 100;
+  localparam int RESET_STEP = 3;
+
   // Connect the ports
   logic clk;
   logic rst_n;
@@ -85,6 +100,9 @@ module fpi_top_tb;
   longint virus_toggles;
   logic [COORDINATE_BITS-1:0] virus_toggled;
   logic [COORDINATE_BITS-1:0] virus_last_query;
+  logic [31:0] handback_draw;
+  logic [15:0] handback_tag;
+  int handback_point;
 
   fpi_top dut (
     .clk            (clk),
@@ -528,13 +546,9 @@ module fpi_top_tb;
     wait_results({name, " queries in bursts"});
   endtask
 
-  // Check the reference against the case, then ask queries on and beside the splits of the committed tree
-  task automatic run_split_queries(int most);
+  // Load the reference with the case's stream and check it against the case's results
+  function automatic logic reference_ready();
     int mismatches;
-    int items;
-    int step;
-    int unsigned returned_before;
-    logic [15:0] tag;
 
     u_reference.begin_load();
     for (int beat = 0; beat < load_count; beat++) begin
@@ -542,7 +556,7 @@ module fpi_top_tb;
     end
     if (!u_reference.well_formed) begin
       bench_fail($sformatf("case %s: the testbench's reference cannot follow its load stream", case_name));
-      return;
+      return 1'b0;
     end
     u_reference.collect_points();
     u_reference.collect_upper_splits();
@@ -555,6 +569,19 @@ module fpi_top_tb;
     if (mismatches > 0) begin
       bench_fail($sformatf("case %s: the testbench's reference differs from the case on %0d of %0d queries",
                            case_name, mismatches, query_count));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Check the reference against the case, then ask queries on and beside the splits of the committed tree
+  task automatic run_split_queries(int most);
+    int items;
+    int step;
+    int unsigned returned_before;
+    logic [15:0] tag;
+
+    if (!reference_ready()) begin
       return;
     end
 
@@ -922,6 +949,199 @@ module fpi_top_tb;
     end
   endtask
 
+  // Time the rate of the 64-point set, then of a raster order over the sustained set
+  task automatic run_rates();
+    longint cycles;
+    real rate;
+    int unsigned returned_before;
+    int raster_count;
+    logic [15:0] tag;
+
+    set_traffic(0, 0, 0, 0);
+    read_case("n64");
+    stage_case();
+    power_up(1'b0);
+    send_load(0, load_count);
+    wait_load_taken("n64 load");
+    expect_committed();
+    u_score.restart_timing();
+    returned_before = u_score.returned;
+    send_queries(query_count);
+    wait_results("n64 queries");
+    if (u_score.returned - returned_before != result_count) begin
+      bench_fail($sformatf("n64: %0d results, expected %0d", u_score.returned - returned_before, result_count));
+    end
+    cycles = u_score.last_result_cycle - u_score.first_query_cycle + 1;
+    rate = real'(cycles) / real'(result_count);
+    $display("n64: %0d results in %0d cycles from the first query taken to the last result", result_count, cycles);
+    $display("FIGURE n64_cycles_per_result %0.4f", rate);
+
+    // Load the sustained set and check the reference on its own queries
+    read_case("sustained");
+    stage_case();
+    send_load(0, load_count);
+    wait_load_taken("sustained load");
+    expect_committed();
+    if (!reference_ready()) begin
+      return;
+    end
+
+    // Scan lines along x at eight values of y on the ground plane
+    u_score.restart_timing();
+    returned_before = u_score.returned;
+    tag = RASTER_TAG;
+    for (int line = 0; line < RASTER_LINES; line++) begin
+      for (int point = 0; point < RASTER_LENGTH; point++) begin
+        logic [63:0] query;
+
+        query = '0;
+        query[11:0] = 12'(RASTER_X + RASTER_X_STEP * point);
+        query[23:12] = 12'(RASTER_Y + RASTER_Y_STEP * line);
+        query[35:24] = 12'(RASTER_Z);
+        query[51:36] = tag;
+        u_score.add_current(u_reference.result(query));
+        u_query.push(1'b1, query);
+        tag = tag + 1;
+      end
+    end
+    raster_count = int'(tag - RASTER_TAG);
+    $display("cycle %0d: %0d raster queries on %0d lines against the reference", cycle, raster_count, RASTER_LINES);
+    wait_results("raster queries");
+    if (u_score.returned - returned_before != raster_count) begin
+      bench_fail($sformatf("raster: %0d results, expected %0d", u_score.returned - returned_before, raster_count));
+    end
+    cycles = u_score.last_result_cycle - u_score.first_query_cycle + 1;
+    rate = real'(cycles) / real'(raster_count);
+    $display("raster: %0d results in %0d cycles from the first query taken to the last result", raster_count, cycles);
+    $display("FIGURE raster_cycles_per_result %0.4f", rate);
+  endtask
+
+  function automatic int unsigned next_draw(int unsigned range);
+    handback_draw = handback_draw ^ (handback_draw << 13);
+    handback_draw = handback_draw ^ (handback_draw >> 17);
+    handback_draw = handback_draw ^ (handback_draw << 5);
+    return handback_draw % range;
+  endfunction
+
+  // Offer queries below x = 4000, which every upper split of the set sends to the leaf that holds all its points.
+  // Queries on one coarse point make short searches that run alike, so the tile's contexts finish in step and
+  // hand back back to back.
+  function automatic void send_one_tile_queries(int count, logic one_point);
+    logic [35:0] point;
+
+    for (int item = 0; item < count; item++) begin
+      logic [63:0] query;
+
+      if (one_point) begin
+        point = {12'(u_reference.points[handback_point].z), 12'(u_reference.points[handback_point].y),
+                 12'(u_reference.points[handback_point].x)};
+      end else begin
+        point = {12'(next_draw(4096)), 12'(next_draw(4096)), 12'(next_draw(ONE_TILE_X_MAX))};
+      end
+      query = '0;
+      query[35:0] = point;
+      query[51:36] = handback_tag;
+      u_score.add_current(u_reference.result(query));
+      u_query.push(1'b1, query);
+      handback_tag = handback_tag + 1;
+    end
+  endfunction
+
+  // Wait for the first cycle in which the query port opens after a reset, and expect a query taken in it
+  task automatic expect_query_at_open(string what);
+    int waited;
+
+    waited = 0;
+    while (s_query_tready !== 1'b1 && waited < 200) begin
+      tick();
+      waited = waited + 1;
+    end
+    if (s_query_tready !== 1'b1) begin
+      bench_fail($sformatf("%s: s_query_tready still low 200 cycles after the reset", what));
+    end else if (s_query_tvalid !== 1'b1) begin
+      bench_fail($sformatf("%s: no query offered in the first cycle of s_query_tready", what));
+    end else begin
+      $display("cycle %0d: %s, query tag %04h taken in the first cycle of s_query_tready, %0d cycles after the reset",
+               cycle, what, s_query_tdata[51:36], waited);
+    end
+  endtask
+
+  // Bunch hand-backs on one tile with the pool full, and reset between records handed back back to back
+  task automatic run_handbacks();
+    int unsigned discarded_before;
+    int unsigned returned_before;
+    longint first_result;
+    int delay;
+
+    set_traffic(0, 0, 0, 0);
+    read_case("onetile");
+    stage_case();
+    power_up(1'b0);
+    send_load(0, load_count);
+    wait_load_taken("onetile load");
+    expect_committed();
+    if (!reference_ready()) begin
+      return;
+    end
+    handback_draw = seed ^ 32'h6A09_E667;
+    handback_tag = ONE_TILE_TAG;
+    handback_point = int'(next_draw(u_reference.point_count));
+
+    // Hold the results until the pool and the tile are full, then release them
+    send_one_tile_queries(POOL_ENTRIES + 8 * CONTEXTS, 1'b0);
+    stall_until_full(300, 200);
+    wait_results("one-tile queries after a full stall");
+
+    // Keep the pool full of entries that wait for the one tile
+    send_one_tile_queries(300, 1'b0);
+    wait_in_flight(POOL_ENTRIES + CONTEXTS);
+    wait_results("one-tile flood");
+
+    // Time the first result of a flood on one point from a drained block
+    u_score.restart_timing();
+    returned_before = u_score.returned;
+    send_one_tile_queries(300, 1'b1);
+    while (u_score.returned == returned_before) begin
+      tick();
+    end
+    first_result = u_score.last_result_cycle - u_score.first_query_cycle;
+    $display("cycle %0d: first result of the flood on one point %0d cycles after its first query", cycle, first_result);
+    wait_results("one-tile flood on one point");
+
+    // Hold the results through a flood on one point, so that the tile's contexts hand back in step as exchanges
+    // until the pool holds only completed queries, the last ones with a single entry left to exchange
+    send_one_tile_queries(POOL_ENTRIES + 8 * CONTEXTS, 1'b1);
+    stall_until_full(400, 200);
+    wait_results("one-tile flood on one point after a full stall");
+
+    // Step a reset across the span in which the flood's first records come back to the top, which ends some tens
+    // of cycles before the first result. Queries wait to be offered in the first cycle after it.
+    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
+      u_score.restart_timing();
+      send_one_tile_queries(POOL_ENTRIES + CONTEXTS + 4, 1'b1);
+      while (u_score.first_query_cycle < 0) begin
+        tick();
+      end
+      delay = int'(first_result) - RESET_EARLIEST + trial * RESET_STEP;
+      if (delay < 0) begin
+        delay = 0;
+      end
+      while (u_score.cycle < u_score.first_query_cycle + delay) begin
+        tick();
+      end
+      discarded_before = u_score.discarded_count;
+      reset_block(1 + next_draw(3), 1'b1, 1'b0, $sformatf("%0d cycles into trial %0d", delay, trial));
+      expect_query_at_open($sformatf("trial %0d", trial));
+      wait_load_taken("restart");
+      expect_committed();
+      wait_results($sformatf("trial %0d, %0d queries discarded", trial, u_score.discarded_count - discarded_before));
+    end
+    if (u_score.returned + u_score.discarded_count != u_score.accepted) begin
+      bench_fail($sformatf("%0d results and %0d discarded queries for %0d accepted", u_score.returned,
+                           u_score.discarded_count, u_score.accepted));
+    end
+  endtask
+
   initial begin
     cycle = 0;
     last_transfer_cycle = 0;
@@ -1023,6 +1243,13 @@ module fpi_top_tb;
         run_backpressure("virus");
         run_case_in_bursts("virus", 72);
       end
+      "rates": begin
+        run_rates();
+      end
+      "handbacks": begin
+        idle_noise = 1'b1;
+        run_handbacks();
+      end
       default: begin
         bench_fail({"unknown test ", test});
       end
