diff --git a/rtl/tile/fpi_tile_handback_tx.sv b/rtl/tile/fpi_tile_handback_tx.sv
index 5591238..10772a7 100644
--- a/rtl/tile/fpi_tile_handback_tx.sv
+++ b/rtl/tile/fpi_tile_handback_tx.sv
@@ -50,11 +50,13 @@ module fpi_tile_handback_tx
     accept_seen <= hb_accept;
   end
 
+  // A grant sampled in the cycle of beat 2 is a follow-up. It counts when another context waits, because the
+  // tile then raises hb_request in the next cycle, which the top reads to confirm it.
   always_ff @(posedge clk) begin
     if (reset) begin
       request_seen <= 1'b0;
     end else begin
-      request_seen <= hb_request;
+      request_seen <= hb_request | (phase == PHASE_BEAT2 && any_waiting);
     end
   end
 
diff --git a/rtl/top/fpi_handback_rx.sv b/rtl/top/fpi_handback_rx.sv
index cd22b6e..03c9d34 100644
--- a/rtl/top/fpi_handback_rx.sv
+++ b/rtl/top/fpi_handback_rx.sv
@@ -12,6 +12,8 @@ module fpi_handback_rx (
   input  logic         grant,
   input  logic         taken,
   output logic         request,
+  output logic         follow,
+  output logic         follow_void,
   output logic         idle,
   output logic         credit_return,
   output logic         complete,
@@ -29,6 +31,8 @@ module fpi_handback_rx (
   logic [1:0]  position;
   logic        pending;
   logic        outstanding;
+  logic        follow_outstanding;
+  logic        follow_check;
   logic [5:0]  heap_low;
   logic [63:1] beat1;
   logic [6:0]  heap;
@@ -36,6 +40,7 @@ module fpi_handback_rx (
   logic        hold;
   logic        take_first;
   logic        take_second;
+  logic        take_third;
   logic        data_clk;
   logic        beat0_clk;
   logic        beat1_clk;
@@ -56,8 +61,15 @@ module fpi_handback_rx (
   // Keep the last beat in the port register until the pool takes the record
   assign take_first = beat_valid & beat_first & ~pending;
   assign take_second = beat_valid & ~beat_first & ~pending & (position == 2'd1);
-  assign credit_return = beat_valid & ~beat_first & ~pending & (position == 2'd2);
-  assign hold = pending | credit_return;
+  assign take_third = beat_valid & ~beat_first & ~pending & (position == 2'd2);
+  assign hold = pending | take_third;
+
+  // Return the credit with beat 0. The tile frees the context at the end of
+  // beat 2, a cycle before the earliest dispatch with this credit reaches it.
+  assign credit_return = take_first;
+
+  // Ask for a follow-up grant as beat 0 of a record arrives. The tile learns of it in the cycle of beat 2.
+  assign follow = take_first;
 
   fpi_clock_gate u_data_gate (
     .clk        (clk),
@@ -81,12 +93,12 @@ module fpi_handback_rx (
         position <= 2'd1;
       end else if (take_second) begin
         position <= 2'd2;
-      end else if (credit_return) begin
+      end else if (take_third) begin
         position <= 2'd0;
       end
       if (taken) begin
         pending <= 1'b0;
-      end else if (credit_return) begin
+      end else if (take_third) begin
         pending <= 1'b1;
       end
     end
@@ -135,25 +147,51 @@ module fpi_handback_rx (
   end
 
   // Offer the record from the cycle that beat 2 sits in the port register
-  assign complete = pending | credit_return;
+  assign complete = pending | take_third;
   assign best = {beat_data[44:0], beat1[63:1]};
   assign error = beat_data[45];
 
-  // Grant one record at a time, and the next once the pool holds the last
+  // Count up to two granted records that the pool does not hold yet, the
+  // second one a follow-up. A normal grant waits until the count is 0.
   always_ff @(posedge clk) begin
     if (reset) begin
       hb_accept <= 1'b0;
       outstanding <= 1'b0;
+      follow_outstanding <= 1'b0;
     end else begin
       hb_accept <= grant;
       if (grant) begin
         outstanding <= 1'b1;
       end else if (taken) begin
+        outstanding <= follow_outstanding;
+      end else if (follow_void) begin
         outstanding <= 1'b0;
       end
+      if (taken) begin
+        follow_outstanding <= 1'b0;
+      end else if (grant) begin
+        follow_outstanding <= outstanding;
+      end
+    end
+  end
+
+  // Confirm a follow-up grant in the cycle after the pool takes the record before it. The tile raised
+  // hb_request in the cycle after the grant only if it had another record to send, otherwise the grant is void.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      follow_check <= 1'b0;
+    end else begin
+      follow_check <= taken & follow_outstanding;
     end
   end
 
+  assign follow_void = follow_check & ~request;
+
   assign idle = ~outstanding;
 
+  // Check that a record with a follow-up behind it is taken at once, because
+  // the follow-up's beat 0 lands two cycles later
+  follow_take : assert property (@(posedge clk) disable iff (reset) !(take_third && follow_outstanding && !taken));
+  held_beat : assert property (@(posedge clk) disable iff (reset) !(hold && hb_valid));
+
 endmodule
diff --git a/rtl/top/fpi_link_control.sv b/rtl/top/fpi_link_control.sv
index dce1de9..d4e0ec4 100644
--- a/rtl/top/fpi_link_control.sv
+++ b/rtl/top/fpi_link_control.sv
@@ -4,25 +4,38 @@ module fpi_link_control (
   input  logic       clk,
   input  logic       reset,
   input  logic [7:0] handback_request,
+  input  logic [7:0] follow,
+  input  logic [7:0] follow_void,
   input  logic [7:0] receiver_idle,
   input  logic [7:0] credit_return,
   input  logic [7:0] waiting,
+  input  logic [7:0] waiting_two,
   input  logic       spare,
   input  logic       picked_valid,
   input  logic [2:0] picked_tile,
   output logic [7:0] tile_ready,
   output logic [7:0] exchange_pending,
+  output logic [7:0] forced_dispatch,
   output logic [7:0] grant,
   output logic       grant_normal,
-  output logic       exchange_settled
+  output logic       exchange_settled,
+  output logic       void_spare
 );
 
   logic [3:0] credit [8];
   logic       busy   [8];
   logic [7:0] dispatched;
   logic [7:0] candidate;
+  logic [7:0] follow_candidate;
+  logic       follow_any;
   logic [7:0] arbiter_grant;
   logic [7:0] exchange_grant;
+  logic [7:0] exchange_second;
+  logic [7:0] exchange_ok;
+  logic [7:0] follow_exchange;
+  logic [7:0] void_return;
+  logic [7:0] pending_next;
+  logic [7:0] second_next;
 
   always_comb begin
     for (int tile = 0; tile < fpi_pkg::TILES; tile++) begin
@@ -48,37 +61,90 @@ module fpi_link_control (
   end
 
   // Grant a hand-back against a spare pool entry, or, with the pool full, as an
-  // exchange with an entry that waits for the same tile. The tile's next
-  // dispatch, at the latest with the credit that the hand-back returns, frees
-  // an entry for it.
+  // exchange with an entry that waits for the same tile. Each pending exchange
+  // needs a waiting entry of its own, and the tile's next dispatch, at the
+  // latest the forced one after the credit returns, frees an entry for it.
   always_comb begin
     for (int tile = 0; tile < fpi_pkg::TILES; tile++) begin
+      exchange_ok[tile] = ~exchange_second[tile] & (exchange_pending[tile] ? waiting_two[tile] : waiting[tile]);
       candidate[tile] = handback_request[tile] & receiver_idle[tile] & (spare | (~exchange_pending[tile] & waiting[tile]));
+      follow_candidate[tile] = follow[tile] & (spare | exchange_ok[tile]);
     end
   end
 
+  // Grant a follow-up ahead of the round-robin. Beat 0 of a record lands
+  // exactly four cycles after its grant, so at most one tile asks in a cycle.
+  assign follow_any = |follow_candidate;
+
   fpi_round_robin #(.WIDTH(8)) u_arbiter (
     .clk    (clk),
     .reset  (reset),
     .request(candidate),
-    .advance(|candidate),
+    .advance((|candidate) & ~follow_any),
     .grant  (arbiter_grant)
   );
 
-  assign grant = arbiter_grant;
-  assign grant_normal = (|candidate) & spare;
+  assign grant = follow_any ? follow_candidate : arbiter_grant;
+  assign grant_normal = (|grant) & spare;
+
+  single_follow : assert property (@(posedge clk) disable iff (reset) $onehot0(follow));
 
-  // Settle an exchange with the tile's next dispatch, which may fall in the
-  // cycle of the grant itself
-  assign exchange_grant = arbiter_grant & {8{~spare}};
+  // Settle an exchange with the tile's next dispatch, which may fall in the cycle of the grant itself. Up to
+  // two exchanges wait for each tile, counted as exchange_pending and exchange_second. A void follow-up takes
+  // its exchange back, or returns a spare entry if a dispatch has settled the exchange already.
+  assign exchange_grant = grant & {8{~spare}};
   assign exchange_settled = |(exchange_grant & dispatched);
 
+  for (genvar tile = 0; tile < fpi_pkg::TILES; tile++) begin : g_exchange
+    logic [1:0] count;
+    logic [1:0] total;
+    logic [1:0] remaining;
+    logic [1:0] count_next;
+    logic       void_exchange;
+
+    // A void follow-up never meets a grant to its own tile, whose receiver still counts the follow-up, so its
+    // return reads the count without this cycle's grant
+    assign count = {exchange_second[tile], exchange_pending[tile] & ~exchange_second[tile]};
+    assign total = count + 2'(exchange_grant[tile]);
+    assign remaining = total - 2'(dispatched[tile] && total != 2'd0);
+    assign void_exchange = follow_void[tile] & follow_exchange[tile];
+    assign count_next = remaining - 2'(void_exchange && remaining != 2'd0);
+    assign void_return[tile] = follow_void[tile] & (~follow_exchange[tile] | count == 2'd0 | (count == 2'd1 && dispatched[tile]));
+
+    void_alone : assert property (@(posedge clk) disable iff (reset) !(follow_void[tile] && exchange_grant[tile]));
+
+    assign pending_next[tile] = count_next != 2'd0;
+    assign second_next[tile] = count_next == 2'd2;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       exchange_pending <= '0;
+      exchange_second <= '0;
+      follow_exchange <= '0;
+    end else begin
+      exchange_pending <= pending_next;
+      exchange_second <= second_next;
+      if (follow_any) begin
+        follow_exchange <= (follow_exchange & ~grant) | (grant & {8{~spare}});
+      end
+    end
+  end
+
+  // Return a void follow-up's entry to the spare count a cycle later, which keeps the dispatch and the count's
+  // adder apart. Follow-ups are granted one a cycle, so at most one is void in a cycle.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      void_spare <= 1'b0;
     end else begin
-      exchange_pending <= (exchange_pending | exchange_grant) & ~dispatched;
+      void_spare <= |void_return;
     end
   end
 
+  single_void : assert property (@(posedge clk) disable iff (reset) $onehot0(follow_void));
+
+  // Dispatch only to a tile with a pending exchange in the cycle after its credit returns, so that the entry
+  // is free when the record's beat 2 lands
+  assign forced_dispatch = credit_return & exchange_pending;
+
 endmodule
diff --git a/rtl/top/fpi_pool.sv b/rtl/top/fpi_pool.sv
index 89c77b2..4ae050c 100644
--- a/rtl/top/fpi_pool.sv
+++ b/rtl/top/fpi_pool.sv
@@ -49,9 +49,12 @@ module fpi_pool #(
 
   input  logic [7:0]        tile_ready,
   input  logic [7:0]        exchange_pending,
+  input  logic [7:0]        forced_dispatch,
   input  logic              grant_normal,
   input  logic              exchange_settled,
+  input  logic              void_spare,
   output logic [7:0]        waiting,
+  output logic [7:0]        waiting_two,
   output logic              spare,
   output logic              picked_valid,
   output logic [2:0]        picked_tile,
@@ -338,7 +341,9 @@ module fpi_pool #(
 
   // Pick an entry whose tile has a credit and an idle transmitter. The link
   // control counts a pick from its register, a cycle late, so the tile of the
-  // last pick waits for one cycle.
+  // last pick waits for one cycle. In the cycle after a credit returns to a
+  // tile with a pending exchange, every other tile is closed, so that the
+  // exchanged record finds its entry free when its beat 2 lands.
   assign tile_open = tile_ready & ~picked_tiles;
 
   always_comb begin
@@ -388,6 +393,7 @@ module fpi_pool #(
     end
 
     assign waiting[tile] = count != 5'(left);
+    assign waiting_two[tile] = count > 5'(left) + 5'd1;
 
     // Check the count against the entries' states
     logic [ENTRIES-1:0] members;
@@ -411,7 +417,7 @@ module fpi_pool #(
       picked <= dispatch_grant & {ENTRIES{dispatch_pick}};
       picked_valid <= dispatch_pick;
       picked_tile <= dispatch_tile;
-      picked_tiles <= 8'(dispatch_pick) << dispatch_tile;
+      picked_tiles <= (8'(dispatch_pick) << dispatch_tile) | ({8{|forced_dispatch}} & ~forced_dispatch);
     end
   end
 
@@ -583,7 +589,8 @@ module fpi_pool #(
 
   // Count the entries that no hand-back has claimed. A normal grant and a new
   // query each take one, and a freed entry returns one, except a dispatch that
-  // settles an exchange, whose entry goes to the hand-back that caused it.
+  // settles an exchange, whose entry goes to the hand-back that caused it. A
+  // void follow-up grant gives back what it claimed.
   assign dispatch_spare = picked_valid & ~exchange_pending[picked_tile] & ~exchange_settled;
 
   assign spare = (spare_count != 5'd0);
@@ -592,7 +599,7 @@ module fpi_pool #(
     if (reset) begin
       spare_count <= 5'(ENTRIES);
     end else begin
-      spare_count <= spare_count - 5'(grant_normal) - 5'(ingress_taken) + 5'(dispatch_spare) + 5'(done_load);
+      spare_count <= spare_count - 5'(grant_normal) - 5'(ingress_taken) + 5'(dispatch_spare) + 5'(done_load) + 5'(void_spare);
     end
   end
 
diff --git a/rtl/top/fpi_top.sv b/rtl/top/fpi_top.sv
index 94c6acb..42b552a 100644
--- a/rtl/top/fpi_top.sv
+++ b/rtl/top/fpi_top.sv
@@ -97,14 +97,19 @@ module fpi_top #(
   logic [7:0][5:0]     handback_path;
   logic [7:0]          handback_taken;
   logic [7:0]          handback_request;
+  logic [7:0]          follow;
+  logic [7:0]          follow_void;
+  logic                void_spare;
   logic [7:0]          receiver_idle;
   logic [7:0]          credit_return;
   logic [7:0]          tile_ready;
   logic [7:0]          exchange_pending;
+  logic [7:0]          forced_dispatch;
   logic [7:0]          grant;
   logic                grant_normal;
   logic                exchange_settled;
   logic [7:0]          waiting;
+  logic [7:0]          waiting_two;
   logic                spare;
   logic                picked_valid;
   logic [2:0]          picked_tile;
@@ -351,9 +356,12 @@ module fpi_top #(
     .walk_error      (walk_error),
     .tile_ready      (tile_ready),
     .exchange_pending(exchange_pending),
+    .forced_dispatch (forced_dispatch),
     .grant_normal    (grant_normal),
     .exchange_settled(exchange_settled),
+    .void_spare      (void_spare),
     .waiting         (waiting),
+    .waiting_two     (waiting_two),
     .spare           (spare),
     .picked_valid    (picked_valid),
     .picked_tile     (picked_tile),
@@ -378,17 +386,22 @@ module fpi_top #(
     .clk             (clk),
     .reset           (reset),
     .handback_request(handback_request),
+    .follow          (follow),
+    .follow_void     (follow_void),
     .receiver_idle   (receiver_idle),
     .credit_return   (credit_return),
     .waiting         (waiting),
+    .waiting_two     (waiting_two),
     .spare           (spare),
     .picked_valid    (picked_valid),
     .picked_tile     (picked_tile),
     .tile_ready      (tile_ready),
     .exchange_pending(exchange_pending),
+    .forced_dispatch (forced_dispatch),
     .grant           (grant),
     .grant_normal    (grant_normal),
-    .exchange_settled(exchange_settled)
+    .exchange_settled(exchange_settled),
+    .void_spare      (void_spare)
   );
 
   // Link ends of each tile
@@ -422,6 +435,8 @@ module fpi_top #(
       .grant        (grant[tile]),
       .taken        (handback_taken[tile]),
       .request      (handback_request[tile]),
+      .follow       (follow[tile]),
+      .follow_void  (follow_void[tile]),
       .idle         (receiver_idle[tile]),
       .credit_return(credit_return[tile]),
       .complete     (handback_pending[tile]),
