// Tile credits and hand-back grants

module fpi_link_control (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] handback_request,
  input  logic [7:0] receiver_idle,
  input  logic [7:0] credit_return,
  input  logic [7:0] waiting,
  input  logic       spare,
  input  logic       picked_valid,
  input  logic [2:0] picked_tile,
  output logic [7:0] tile_ready,
  output logic [7:0] exchange_pending,
  output logic [7:0] grant,
  output logic       grant_normal,
  output logic       exchange_settled
);

  logic [3:0] credit [8];
  logic       busy   [8];
  logic [7:0] dispatched;
  logic [7:0] candidate;
  logic [7:0] arbiter_grant;
  logic [7:0] exchange_grant;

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

    credit_limit : assert property (@(posedge clk) disable iff (reset) credit[tile] <= 4'(fpi_pkg::CONTEXTS));
  end

  // Grant a hand-back against a spare pool entry, or, with the pool full, as an
  // exchange with an entry that waits for the same tile. The tile's next
  // dispatch, at the latest with the credit that the hand-back returns, frees
  // an entry for it.
  always_comb begin
    for (int tile = 0; tile < fpi_pkg::TILES; tile++) begin
      candidate[tile] = handback_request[tile] & receiver_idle[tile] & (spare | (~exchange_pending[tile] & waiting[tile]));
    end
  end

  fpi_round_robin #(.WIDTH(8)) u_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(candidate),
    .advance(|candidate),
    .grant  (arbiter_grant)
  );

  assign grant = arbiter_grant;
  assign grant_normal = (|candidate) & spare;

  // Settle an exchange with the tile's next dispatch, which may fall in the
  // cycle of the grant itself
  assign exchange_grant = arbiter_grant & {8{~spare}};
  assign exchange_settled = |(exchange_grant & dispatched);

  always_ff @(posedge clk) begin
    if (reset) begin
      exchange_pending <= '0;
    end else begin
      exchange_pending <= (exchange_pending | exchange_grant) & ~dispatched;
    end
  end

endmodule
