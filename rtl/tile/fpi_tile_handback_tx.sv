// Search tile hand-back transmitter

module fpi_tile_handback_tx
  import fpi_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter int CONTEXT_BITS = 3
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // hand-back link
  output logic                     hb_request,
  input  logic                     hb_accept,
  output logic                     hb_valid,
  output logic                     hb_first,
  output logic [BEAT_BITS-1:0]     hb_data,

  // context table
  input  logic [CONTEXT_COUNT-1:0] finished,
  output logic [CONTEXT_BITS-1:0]  send_context,
  output logic                     hand_back_done,
  input  logic [TAG_BITS-1:0]      send_tag,
  input  logic [3*COORD_BITS-1:0]  send_query,
  input  logic [LEAF_BITS-1:0]     send_leaf,
  input  logic [3*ENTRY_BITS-1:0]  send_best,
  input  logic                     send_error
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_OFFER,
    PHASE_BEAT0,
    PHASE_BEAT1,
    PHASE_BEAT2
  } phase_t;

  phase_t                   phase;
  logic                     accept_seen;
  logic                     request_seen;
  logic                     granted;
  logic [CONTEXT_COUNT-1:0] waiting;
  logic [CONTEXT_COUNT-1:0] waiting_after;
  logic [CONTEXT_BITS-1:0]  next_context;
  logic                     any_waiting;
  logic [RECORD_BITS-1:0]   record;

  // The grant counts only if hb_request was high in the cycle that sampled it. hb_accept goes straight
  // into its register, and the reset of request_seen drops a grant sampled in reset.
  always_ff @(posedge clk) begin
    accept_seen <= hb_accept;
  end

  // A grant sampled in the cycle of beat 2 is a follow-up. It counts when another context waits, because the
  // tile then raises hb_request in the next cycle, which the top reads to confirm it.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= hb_request | (phase == PHASE_BEAT2 && any_waiting);
    end
  end

  assign granted = phase == PHASE_OFFER && accept_seen && request_seen;

  // Pick the first finished context after the one handed back last, leaving out the one being freed. The
  // dispatch receiver fills the lowest free context, so a fixed order here would let the low contexts take
  // the whole stream while a higher one waits.
  always_comb begin
    waiting = finished;
    if (phase == PHASE_BEAT2) begin
      waiting[send_context] = 1'b0;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXT_COUNT; c++) begin
      waiting_after[c] = waiting[c] & (CONTEXT_BITS'(c) > send_context);
    end
  end

  always_comb begin
    next_context = '0;
    for (int c = CONTEXT_COUNT - 1; c >= 0; c--) begin
      if (waiting[c]) begin
        next_context = CONTEXT_BITS'(c);
      end
    end
    if (|waiting_after) begin
      for (int c = CONTEXT_COUNT - 1; c >= 0; c--) begin
        if (waiting_after[c]) begin
          next_context = CONTEXT_BITS'(c);
        end
      end
    end
  end

  assign any_waiting = |waiting;
  assign hand_back_done = phase == PHASE_BEAT2;

  // assemble the record with the root row field cleared
  assign record = {
    (RECORD_BITS - REC_ERROR_BIT - 1)'(0),
    send_error,
    send_best,
    send_leaf,
    ROW_BITS'(0),
    send_query,
    send_tag
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      hb_request <= 1'b0;
      hb_valid <= 1'b0;
      hb_first <= 1'b0;
      hb_data <= '0;
    end else begin
      case (phase)
        PHASE_OFFER: begin
          if (granted) begin
            phase <= PHASE_BEAT0;
            hb_request <= 1'b0;
            hb_valid <= 1'b1;
            hb_first <= 1'b1;
            hb_data <= record[0 +: BEAT_BITS];
          end
        end
        PHASE_BEAT0: begin
          phase <= PHASE_BEAT1;
          hb_first <= 1'b0;
          hb_data <= record[BEAT_BITS +: BEAT_BITS];
        end
        PHASE_BEAT1: begin
          phase <= PHASE_BEAT2;
          hb_data <= record[2*BEAT_BITS +: BEAT_BITS];
        end
        default: begin
          hb_valid <= 1'b0;
          hb_data <= '0;
          if (any_waiting) begin
            phase <= PHASE_OFFER;
            hb_request <= 1'b1;
          end else begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Start from the lowest context after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      send_context <= CONTEXT_BITS'(CONTEXT_COUNT - 1);
    end else if ((phase == PHASE_IDLE || phase == PHASE_BEAT2) && any_waiting) begin
      send_context <= next_context;
    end
  end

  // Check the top's grants against the link's spacing: no hb_accept in the cycles of the grant's registration,
  // beat 0 and beat 1, or in the cycle after a follow-up grant. The check is armed by the first reset, because
  // the top's registers hold random values before it.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  grant_spacing : assert property (@(posedge clk) disable iff (!armed || reset || scan_en)
    !(hb_accept && (granted || phase == PHASE_BEAT0 || phase == PHASE_BEAT1 || $past(hb_accept && phase == PHASE_BEAT2))));

endmodule
