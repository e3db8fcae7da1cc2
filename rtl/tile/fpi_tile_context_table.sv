// Search tile context table

module fpi_tile_context_table
  import fpi_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter int CONTEXT_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // dispatch receiver
  input  logic                                   load_query,
  input  logic [CONTEXT_BITS-1:0]                query_context,
  input  logic                                   load_best_low,
  input  logic                                   load_best_high,
  input  logic [CONTEXT_BITS-1:0]                record_context,
  input  logic [BEAT_BITS-1:0]                   beat,

  // scheduler
  input  logic [CONTEXT_COUNT-1:0]               grant,
  output logic [CONTEXT_COUNT-1:0]               ready,
  output logic [CONTEXT_COUNT-1:0]               request_read,
  output logic [CONTEXT_COUNT-1:0][ROW_BITS-1:0] request_row,

  // fetch port
  input  logic [CONTEXT_BITS-1:0]                fetch_context,
  output logic [3*COORD_BITS-1:0]                fetch_query,

  // descent
  input  logic [CONTEXT_BITS-1:0]                row_context,
  output logic                                   row_stack_full,
  input  logic                                   descent_write,
  input  logic [CONTEXT_BITS-1:0]                descent_context,
  input  logic                                   descent_leaf,
  input  logic                                   descent_error,
  input  logic [ROW_BITS-1:0]                    descent_near,
  input  logic                                   push_write,
  input  logic [CONTEXT_BITS-1:0]                push_context,
  input  logic [ROW_BITS-1:0]                    push_row,
  input  logic [2*COORD_BITS-1:0]                push_bound,

  // merge
  input  logic [CONTEXT_BITS-1:0]                merge_read_context,
  output logic [3*ENTRY_BITS-1:0]                merge_read_best,
  input  logic                                   merge_write,
  input  logic [CONTEXT_BITS-1:0]                merge_write_context,
  input  logic [3*ENTRY_BITS-1:0]                merge_best,

  // hand-back transmitter
  output logic [CONTEXT_COUNT-1:0]               is_free,
  output logic [CONTEXT_COUNT-1:0]               finished,
  input  logic [CONTEXT_BITS-1:0]                send_context,
  input  logic                                   hand_back_done,
  output logic [TAG_BITS-1:0]                    send_tag,
  output logic [3*COORD_BITS-1:0]                send_query,
  output logic [LEAF_BITS-1:0]                   send_leaf,
  output logic [3*ENTRY_BITS-1:0]                send_best,
  output logic                                   send_error
);

  logic [CONTEXT_COUNT-1:0]                   stack_full;
  logic [CONTEXT_COUNT-1:0][TAG_BITS-1:0]     tag;
  logic [CONTEXT_COUNT-1:0][3*COORD_BITS-1:0] query;
  logic [CONTEXT_COUNT-1:0][LEAF_BITS-1:0]    leaf;
  logic [CONTEXT_COUNT-1:0][3*ENTRY_BITS-1:0] best;
  logic [CONTEXT_COUNT-1:0]                   error;

  for (genvar c = 0; c < CONTEXT_COUNT; c++) begin : g_context
    localparam logic [CONTEXT_BITS-1:0] ID = CONTEXT_BITS'(c);

    fpi_tile_context u_context (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .load_query    (load_query && query_context == ID),
      .load_best_low (load_best_low && record_context == ID),
      .load_best_high(load_best_high && record_context == ID),
      .beat          (beat),
      .grant         (grant[c]),
      .descent_write (descent_write && descent_context == ID),
      .descent_leaf  (descent_leaf),
      .descent_error (descent_error),
      .descent_near  (descent_near),
      .push_write    (push_write && push_context == ID),
      .push_row      (push_row),
      .push_bound    (push_bound),
      .merge_write   (merge_write && merge_write_context == ID),
      .merge_best    (merge_best),
      .hand_back_done(hand_back_done && send_context == ID),
      .is_free       (is_free[c]),
      .ready         (ready[c]),
      .finished      (finished[c]),
      .request_read  (request_read[c]),
      .request_row   (request_row[c]),
      .stack_full    (stack_full[c]),
      .tag           (tag[c]),
      .query         (query[c]),
      .leaf          (leaf[c]),
      .best          (best[c]),
      .error         (error[c])
    );
  end

  // select one context's fields for each reader
  assign fetch_query = query[fetch_context];
  assign row_stack_full = stack_full[row_context];
  assign merge_read_best = best[merge_read_context];
  assign send_tag = tag[send_context];
  assign send_query = query[send_context];
  assign send_leaf = leaf[send_context];
  assign send_best = best[send_context];
  assign send_error = error[send_context];

endmodule
