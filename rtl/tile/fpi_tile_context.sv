// Search tile query context

module fpi_tile_context
  import fpi_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // dispatch beats
  input  logic                    load_query,
  input  logic                    load_best_low,
  input  logic                    load_best_high,
  input  logic [BEAT_BITS-1:0]    beat,

  // scheduler
  input  logic                    grant,

  // descent of a fetched row
  input  logic                    descent_write,
  input  logic                    descent_leaf,
  input  logic                    descent_error,
  input  logic [ROW_BITS-1:0]     descent_near,

  // far child
  input  logic                    push_write,
  input  logic [ROW_BITS-1:0]     push_row,
  input  logic [2*COORD_BITS-1:0] push_bound,

  // merged best list
  input  logic                    merge_write,
  input  logic [3*ENTRY_BITS-1:0] merge_best,

  // hand-back
  input  logic                    hand_back_done,

  output logic                    is_free,
  output logic                    ready,
  output logic                    finished,
  output logic                    request_read,
  output logic [ROW_BITS-1:0]     request_row,
  output logic                    stack_full,
  output logic [TAG_BITS-1:0]     tag,
  output logic [3*COORD_BITS-1:0] query,
  output logic [LEAF_BITS-1:0]    leaf,
  output logic [3*ENTRY_BITS-1:0] best,
  output logic                    error
);

  localparam int BOUND_BITS = 2 * COORD_BITS;
  localparam int STACK_BITS = ROW_BITS + BOUND_BITS - 1;
  localparam int FETCH_COUNT_BITS = 7;
  localparam int DEPTH_BITS = 4;
  localparam int FLIGHT_BITS = 2;
  localparam int LEAF_LOW_BITS = BEAT_BITS - REC_LEAF_LSB;
  localparam int BEST1_LOW_BITS = 2 * BEAT_BITS - REC_BEST1_LSB;

  typedef enum logic [2:0] {
    STATE_FREE,
    STATE_FETCH,
    STATE_WAIT,
    STATE_POP,
    STATE_DONE
  } state_t;

  state_t                      state;
  logic [ROW_BITS-1:0]         next_row;
  logic [FETCH_COUNT_BITS-1:0] fetch_count;
  logic [DEPTH_BITS-1:0]       depth;
  logic [FLIGHT_BITS-1:0]      rows_in_flight;
  logic [STACK_BITS-1:0]       stack [STACK_DEPTH];
  logic [LEAF_LOW_BITS-1:0]    leaf_low;
  logic                        leaf_high;
  logic [ENTRY_BITS-1:0]       best0;
  logic [ENTRY_BITS-1:0]       best1;
  logic [ENTRY_BITS-1:0]       best2;

  logic [BOUND_BITS-1:0]       top_bound;
  logic                        unused_bound_bit;
  logic                        fetch_limit;
  logic                        stack_empty;
  logic                        drained;
  logic                        pruned;
  logic                        descended;
  logic                        wants_row;
  logic                        pop;
  logic                        issue;
  logic                        limit_exit;
  logic                        finish_now;
  logic                        control_enable;
  logic                        query_clk;
  logic                        best_clk;
  logic                        stack_clk;
  logic                        control_clk;

  // decode the state
  assign fetch_limit = fetch_count == FETCH_COUNT_BITS'(MAX_FETCHES);
  assign stack_empty = depth == '0;
  assign stack_full = depth == DEPTH_BITS'(STACK_DEPTH);
  assign drained = rows_in_flight == '0;
  assign is_free = state == STATE_FREE;
  assign finished = state == STATE_DONE && drained;
  assign ready = state == STATE_FETCH || descended || (state == STATE_POP && drained && !stack_empty);

  // A context whose row has just descended can be granted at once, with the near child taken from the descent.
  assign descended = descent_write && !descent_leaf && !descent_error;

  // compare the stack top with the third best
  assign top_bound = {stack[0][BOUND_BITS-2:1], 1'b0, stack[0][0]};
  assign pruned = DIST_BITS'(top_bound) > best2[ENTRY_BITS-1 -: DIST_BITS];

  // decide the step taken when granted
  assign wants_row = state == STATE_FETCH || descended || !pruned;
  assign request_read = wants_row && !fetch_limit;

  always_comb begin
    if (descended) begin
      request_row = descent_near;
    end else if (state == STATE_POP) begin
      request_row = stack[0][STACK_BITS-1 -: ROW_BITS];
    end else begin
      request_row = next_row;
    end
  end

  assign pop = grant && state == STATE_POP;
  assign issue = grant && request_read;
  assign limit_exit = grant && wants_row && fetch_limit;
  assign finish_now = state == STATE_POP && drained && stack_empty;

  // gate each register group
  assign control_enable = load_query || load_best_high || grant || descent_write || push_write ||
                          merge_write || hand_back_done || finish_now;

  fpi_clock_gate u_query_gate (
    .clk        (clk),
    .enable     (load_query),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (query_clk)
  );

  fpi_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (load_best_low || load_best_high || merge_write),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  fpi_clock_gate u_stack_gate (
    .clk        (clk),
    .enable     (push_write || pop),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (stack_clk)
  );

  fpi_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // take the query fields from beat 0
  always_ff @(posedge query_clk) begin
    tag <= beat[REC_TAG_LSB +: TAG_BITS];
    query <= beat[REC_X_LSB +: 3*COORD_BITS];
    leaf_low <= beat[REC_LEAF_LSB +: LEAF_LOW_BITS];
  end

  assign leaf = {leaf_high, leaf_low};

  // take the best list from beats 1 and 2, then from the merge
  always_ff @(posedge best_clk) begin
    if (load_best_low) begin
      leaf_high <= beat[0];
      best0 <= beat[REC_BEST0_LSB - BEAT_BITS +: ENTRY_BITS];
      best1[BEST1_LOW_BITS-1:0] <= beat[BEAT_BITS-1 -: BEST1_LOW_BITS];
    end else if (load_best_high) begin
      best1[ENTRY_BITS-1:BEST1_LOW_BITS] <= beat[ENTRY_BITS-BEST1_LOW_BITS-1:0];
      best2 <= beat[REC_BEST2_LSB - 2*BEAT_BITS +: ENTRY_BITS];
    end else begin
      best0 <= merge_best[0 +: ENTRY_BITS];
      best1 <= merge_best[ENTRY_BITS +: ENTRY_BITS];
      best2 <= merge_best[2*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  assign best = {best2, best1, best0};

  // Shift the stack, whose top is entry 0. Bit 1 of a bound is always zero, so it is not stored.
  assign unused_bound_bit = push_bound[1];

  always_ff @(posedge stack_clk) begin
    if (push_write) begin
      stack[0] <= {push_row, push_bound[BOUND_BITS-1:2], push_bound[0]};
      for (int i = 1; i < STACK_DEPTH; i++) begin
        stack[i] <= stack[i-1];
      end
    end else begin
      for (int i = 0; i < STACK_DEPTH - 1; i++) begin
        stack[i] <= stack[i+1];
      end
    end
  end

  // advance the state
  always_ff @(posedge control_clk) begin
    if (reset) begin
      state <= STATE_FREE;
    end else if (load_best_high) begin
      state <= STATE_FETCH;
    end else if (hand_back_done) begin
      state <= STATE_FREE;
    end else if (issue) begin
      state <= STATE_WAIT;
    end else if (limit_exit || finish_now) begin
      state <= STATE_DONE;
    end else if (descent_write) begin
      if (descent_leaf) begin
        state <= STATE_POP;
      end else if (descent_error) begin
        state <= STATE_DONE;
      end else begin
        state <= STATE_FETCH;
      end
    end
  end

  // set the next row
  always_ff @(posedge control_clk) begin
    if (load_query) begin
      next_row <= beat[REC_ROOT_LSB +: ROW_BITS];
    end else if (descent_write) begin
      next_row <= descent_near;
    end
  end

  // count fetches, stack entries and rows in flight
  always_ff @(posedge control_clk) begin
    if (load_best_high) begin
      fetch_count <= '0;
      depth <= '0;
      rows_in_flight <= '0;
    end else begin
      if (issue) begin
        fetch_count <= fetch_count + 1'b1;
      end
      if (push_write) begin
        depth <= depth + 1'b1;
      end else if (pop) begin
        depth <= depth - 1'b1;
      end
      if (issue && !merge_write) begin
        rows_in_flight <= rows_in_flight + 1'b1;
      end else if (merge_write && !issue) begin
        rows_in_flight <= rows_in_flight - 1'b1;
      end
    end
  end

  // set the error flag
  always_ff @(posedge control_clk) begin
    if (load_best_high) begin
      error <= 1'b0;
    end else if (limit_exit || (descent_write && descent_error)) begin
      error <= 1'b1;
    end
  end

endmodule
