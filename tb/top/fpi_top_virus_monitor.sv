// Power-virus monitor inside the top

module fpi_top_virus_monitor;

  import fpi_pkg::*;

  localparam int TILE_COUNT = 8;
  localparam int MOST_CYCLES = 65536;
  localparam int QUERY_BITS = 3 * COORD_BITS;
  localparam int RESULT_FRAME = 4;

  // Bounds of the specification's power-virus run
  localparam real FETCH_SHARE_BOUND = 0.92;
  localparam real LIVE_CONTEXTS_BOUND = 7.5;
  localparam real WEIGHT_BUSY_BOUND = 0.95;
  localparam real LANE_TOGGLE_BOUND = 0.4;

  // Running sums by cycle, so that any window can be read at the end
  int fetch_sum [TILE_COUNT][MOST_CYCLES];
  int live_sum [TILE_COUNT][MOST_CYCLES];
  int lane_sum [TILE_COUNT][MOST_CYCLES];
  int intake_sum [MOST_CYCLES];
  logic [QUERY_BITS-1:0] lane_toggled [TILE_COUNT];
  logic [QUERY_BITS-1:0] lane_last [TILE_COUNT];

  logic [TILE_COUNT-1:0] fetch;
  logic [TILE_COUNT-1:0][CONTEXTS-1:0] free;
  logic [TILE_COUNT-1:0][QUERY_BITS-1:0] lane_query;
  logic intake;
  logic exchange;
  int exchanges;

  // Probe the tiles and the weight unit's intake
  assign intake = fpi_top_tb.dut.done_valid && fpi_top_tb.dut.done_ready;
  assign exchange = (|fpi_top_tb.dut.grant) && !fpi_top_tb.dut.spare;
  assign fetch = fpi_top_tb.dut.bank_read;
  assign free[0] = fpi_top_tb.dut.u_tile0.is_free;
  assign free[1] = fpi_top_tb.dut.u_tile1.is_free;
  assign free[2] = fpi_top_tb.dut.u_tile2.is_free;
  assign free[3] = fpi_top_tb.dut.u_tile3.is_free;
  assign free[4] = fpi_top_tb.dut.u_tile4.is_free;
  assign free[5] = fpi_top_tb.dut.u_tile5.is_free;
  assign free[6] = fpi_top_tb.dut.u_tile6.is_free;
  assign free[7] = fpi_top_tb.dut.u_tile7.is_free;
  assign lane_query[0] = fpi_top_tb.dut.u_tile0.row_query;
  assign lane_query[1] = fpi_top_tb.dut.u_tile1.row_query;
  assign lane_query[2] = fpi_top_tb.dut.u_tile2.row_query;
  assign lane_query[3] = fpi_top_tb.dut.u_tile3.row_query;
  assign lane_query[4] = fpi_top_tb.dut.u_tile4.row_query;
  assign lane_query[5] = fpi_top_tb.dut.u_tile5.row_query;
  assign lane_query[6] = fpi_top_tb.dut.u_tile6.row_query;
  assign lane_query[7] = fpi_top_tb.dut.u_tile7.row_query;

  // Sum each cycle into the slot of the bench's cycle count
  always @(posedge fpi_top_tb.clk) begin
    automatic int now = int'(fpi_top_tb.cycle);
    automatic int previous = now > 0 ? now - 1 : 0;

    if (now < MOST_CYCLES) begin
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        automatic logic [QUERY_BITS-1:0] change = lane_query[tile] ^ lane_last[tile];

        fetch_sum[tile][now] = (now > 0 ? fetch_sum[tile][previous] : 0) + int'(fetch[tile]);
        live_sum[tile][now] = (now > 0 ? live_sum[tile][previous] : 0) + CONTEXTS - $countones(free[tile]);
        lane_sum[tile][now] = (now > 0 ? lane_sum[tile][previous] : 0) + $countones(change);
        if (fpi_top_tb.virus_window) begin
          lane_toggled[tile] = lane_toggled[tile] | change;
        end
        lane_last[tile] = lane_query[tile];
      end
      intake_sum[now] = (now > 0 ? intake_sum[previous] : 0) + int'(intake);
    end
    exchanges += int'(exchange);
  end

  initial begin
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      lane_toggled[tile] = '0;
      lane_last[tile] = '0;
    end
    exchanges = 0;
  end

  // Report the window that the bench printed
  final begin
    automatic longint first = fpi_top_tb.virus_first_cycle;
    automatic longint last = fpi_top_tb.virus_last_cycle;
    automatic real cycles = real'(last - first + 1);
    automatic real fetch_least = 1.0;
    automatic real live_least = real'(CONTEXTS);
    automatic real lane_least = 1.0;
    automatic real weight_busy;
    automatic int misses = 0;

    $display("MONITOR %0d hand-backs granted as exchanges in the run", exchanges);
    if (first < 1 || last >= MOST_CYCLES || last < first) begin
      $error("MONITOR FAIL: no window from cycle %0d to %0d", first, last);
    end else begin
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        automatic real share = real'(fetch_sum[tile][last] - fetch_sum[tile][first-1]) / cycles;
        automatic real live = real'(live_sum[tile][last] - live_sum[tile][first-1]) / cycles;
        automatic real lane = real'(lane_sum[tile][last] - lane_sum[tile][first-1]) / cycles / real'(QUERY_BITS);

        $display("MONITOR tile %0d: fetch share %0.4f, live contexts %0.3f, lane query bits toggled %0d of %0d, %0.3f toggles a bit a cycle",
                 tile, share, live, $countones(lane_toggled[tile]), QUERY_BITS, lane);
        fetch_least = share < fetch_least ? share : fetch_least;
        live_least = live < live_least ? live : live_least;
        lane_least = lane < lane_least ? lane : lane_least;
      end
      weight_busy = real'(RESULT_FRAME * (intake_sum[last] - intake_sum[first-1])) / cycles;
      $display("MONITOR window %0d cycles: fetch share min %0.4f, live contexts min %0.3f, lane toggles min %0.3f, weight unit busy %0.4f",
               last - first + 1, fetch_least, live_least, lane_least, weight_busy);
      misses += fetch_least < FETCH_SHARE_BOUND;
      misses += live_least < LIVE_CONTEXTS_BOUND;
      misses += lane_least < LANE_TOGGLE_BOUND;
      misses += weight_busy < WEIGHT_BUSY_BOUND;
      if (misses == 0) begin
        $display("MONITOR PASS");
      end else begin
        $error("MONITOR FAIL: %0d figures below their bounds", misses);
      end
    end
  end

endmodule
