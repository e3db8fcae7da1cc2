// Tile credits and hand-back grants

module fpi_link_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [7:0] handback_request,
  input  logic [7:0] follow,
  input  logic [7:0] follow_void,
  input  logic [7:0] receiver_idle,
  input  logic [7:0] credit_return,
  input  logic [7:0] waiting,
  input  logic [7:0] waiting_two,
  input  logic       spare,
  input  logic       picked_valid,
  input  logic [2:0] picked_tile,
  output logic [7:0] tile_ready,
  output logic [7:0] exchange_pending,
  output logic [7:0] forced_dispatch,
  output logic [7:0] grant,
  output logic       grant_normal,
  output logic       exchange_settled,
  output logic       void_spare
);

  logic [3:0] credit [8];
  logic       busy   [8];
  logic [7:0] dispatched;
  logic [7:0] candidate;
  logic [7:0] follow_candidate;
  logic       follow_any;
  logic [7:0] arbiter_grant;
  logic [7:0] exchange_grant;
  logic [7:0] exchange_second;
  logic [7:0] exchange_ok;
  logic [7:0] follow_exchange;
  logic [7:0] void_return;
  logic [7:0] pending_next;
  logic [7:0] second_next;

  always_comb begin
    for (int tile = 0; tile < fpi_pkg::TILES; tile++) begin
      dispatched[tile] = picked_valid & (picked_tile == 3'(tile));
      tile_ready[tile] = (credit[tile] != 4'd0) & ~busy[tile];
    end
  end

  // Count free contexts in each tile from the pool's registered pick, and hold
  // each transmitter until the record's last beat has gone out
  for (genvar tile = 0; tile < fpi_pkg::TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[tile] <= 4'(fpi_pkg::CONTEXTS);
        busy[tile] <= 1'b0;
      end else begin
        credit[tile] <= credit[tile] - 4'(dispatched[tile]) + 4'(credit_return[tile]);
        busy[tile] <= dispatched[tile];
      end
    end

    credit_limit : assert property (@(posedge clk) disable iff (reset || scan_en) credit[tile] <= 4'(fpi_pkg::CONTEXTS));
  end

  // Grant a hand-back against a spare pool entry, or, with the pool full, as an
  // exchange with an entry that waits for the same tile. Each pending exchange
  // needs a waiting entry of its own, and the tile's next dispatch, at the
  // latest the forced one after the credit returns, frees an entry for it.
  always_comb begin
    for (int tile = 0; tile < fpi_pkg::TILES; tile++) begin
      exchange_ok[tile] = ~exchange_second[tile] & (exchange_pending[tile] ? waiting_two[tile] : waiting[tile]);
      candidate[tile] = handback_request[tile] & receiver_idle[tile] & (spare | (~exchange_pending[tile] & waiting[tile]));
      follow_candidate[tile] = follow[tile] & (spare | exchange_ok[tile]);
    end
  end

  // Grant a follow-up ahead of the round-robin. Beat 0 of a record lands
  // exactly four cycles after its grant, so at most one tile asks in a cycle.
  assign follow_any = |follow_candidate;

  fpi_round_robin #(.WIDTH(8)) u_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(candidate),
    .advance((|candidate) & ~follow_any),
    .grant  (arbiter_grant)
  );

  assign grant = follow_any ? follow_candidate : arbiter_grant;
  assign grant_normal = (|grant) & spare;

  single_follow : assert property (@(posedge clk) disable iff (reset || scan_en) $onehot0(follow));

  // Settle an exchange with the tile's next dispatch, which may fall in the cycle of the grant itself. Up to
  // two exchanges wait for each tile, counted as exchange_pending and exchange_second. A void follow-up takes
  // its exchange back, or returns a spare entry if a dispatch has settled the exchange already.
  assign exchange_grant = grant & {8{~spare}};
  assign exchange_settled = |(exchange_grant & dispatched);

  for (genvar tile = 0; tile < fpi_pkg::TILES; tile++) begin : g_exchange
    logic [1:0] count;
    logic [1:0] total;
    logic [1:0] remaining;
    logic [1:0] count_next;
    logic       void_exchange;

    // A void follow-up never meets a grant to its own tile, whose receiver still counts the follow-up, so its
    // return reads the count without this cycle's grant
    assign count = {exchange_second[tile], exchange_pending[tile] & ~exchange_second[tile]};
    assign total = count + 2'(exchange_grant[tile]);
    assign remaining = total - 2'(dispatched[tile] && total != 2'd0);
    assign void_exchange = follow_void[tile] & follow_exchange[tile];
    assign count_next = remaining - 2'(void_exchange && remaining != 2'd0);
    assign void_return[tile] = follow_void[tile] & (~follow_exchange[tile] | count == 2'd0 | (count == 2'd1 && dispatched[tile]));

    void_alone : assert property (@(posedge clk) disable iff (reset || scan_en) !(follow_void[tile] && exchange_grant[tile]));

    assign pending_next[tile] = count_next != 2'd0;
    assign second_next[tile] = count_next == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      exchange_pending <= '0;
      exchange_second <= '0;
      follow_exchange <= '0;
    end else begin
      exchange_pending <= pending_next;
      exchange_second <= second_next;
      if (follow_any) begin
        follow_exchange <= (follow_exchange & ~grant) | (grant & {8{~spare}});
      end
    end
  end

  // Return a void follow-up's entry to the spare count a cycle later, which keeps the dispatch and the count's
  // adder apart. Follow-ups are granted one a cycle, so at most one is void in a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      void_spare <= 1'b0;
    end else begin
      void_spare <= |void_return;
    end
  end

  single_void : assert property (@(posedge clk) disable iff (reset || scan_en) $onehot0(follow_void));

  // Dispatch only to a tile with a pending exchange in the cycle after its credit returns, so that the entry
  // is free when the record's beat 2 lands
  assign forced_dispatch = credit_return & exchange_pending;

endmodule
