// Search tile dispatch receiver

module fpi_tile_dispatch_rx
  import fpi_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter int CONTEXT_BITS = 3
) (
  input  logic                     clk,
  input  logic                     reset,

  // dispatch link
  input  logic                     disp_valid,
  input  logic                     disp_first,
  input  logic [BEAT_BITS-1:0]     disp_data,

  // context table
  input  logic [CONTEXT_COUNT-1:0] is_free,
  output logic                     load_query,
  output logic [CONTEXT_BITS-1:0]  query_context,
  output logic                     load_best_low,
  output logic                     load_best_high,
  output logic [CONTEXT_BITS-1:0]  record_context,
  output logic [BEAT_BITS-1:0]     beat
);

  typedef enum logic [1:0] {
    EXPECT_FIRST,
    EXPECT_SECOND,
    EXPECT_THIRD
  } expect_t;

  logic                     beat_valid;
  logic                     beat_first;
  expect_t                 expected;
  logic [CONTEXT_COUNT-1:0] available;
  logic [CONTEXT_BITS-1:0]  free_context;
  logic                     any_free;

  // Register the link inputs without a reset, so that each port goes straight into its register.
  always_ff @(posedge clk) begin
    beat_valid <= disp_valid;
    beat_first <= disp_first;
    beat <= disp_data;
  end

  // Pick the lowest free context a cycle ahead, leaving out the one that takes its last beat now.
  always_comb begin
    available = is_free;
    if (load_best_high) begin
      available[record_context] = 1'b0;
    end
  end

  always_comb begin
    free_context = '0;
    for (int c = CONTEXT_COUNT - 1; c >= 0; c--) begin
      if (available[c]) begin
        free_context = CONTEXT_BITS'(c);
      end
    end
  end

  // Clearing any_free in reset also drops a beat 0 that was sampled in the last cycle of reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      any_free <= 1'b0;
    end else begin
      any_free <= |available;
    end
  end

  always_ff @(posedge clk) begin
    query_context <= free_context;
  end

  // decode the beat
  assign load_query = beat_valid && beat_first && any_free;
  assign load_best_low = beat_valid && !beat_first && expected == EXPECT_SECOND;
  assign load_best_high = beat_valid && !beat_first && expected == EXPECT_THIRD;

  // A beat 0 always restarts the record, and a stray beat 1 or 2 is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= EXPECT_FIRST;
    end else if (load_query) begin
      expected <= EXPECT_SECOND;
    end else if (beat_valid && beat_first) begin
      expected <= EXPECT_FIRST;
    end else if (load_best_low) begin
      expected <= EXPECT_THIRD;
    end else if (load_best_high) begin
      expected <= EXPECT_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    if (load_query) begin
      record_context <= query_context;
    end
  end

endmodule
