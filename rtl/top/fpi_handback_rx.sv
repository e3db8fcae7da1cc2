// Hand-back receiver

module fpi_handback_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hb_request,
  input  logic         hb_valid,
  input  logic         hb_first,
  input  logic [63:0]  hb_data,
  output logic         hb_accept,
  input  logic         grant,
  input  logic         taken,
  output logic         request,
  output logic         follow,
  output logic         follow_void,
  output logic         idle,
  output logic         credit_return,
  output logic         complete,
  output logic [15:0]  tag,
  output logic [35:0]  coords,
  output logic [107:0] best,
  output logic         error,
  output logic [2:0]   depth,
  output logic [5:0]   path
);

  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [1:0]  position;
  logic        pending;
  logic        outstanding;
  logic        follow_outstanding;
  logic        follow_check;
  logic [5:0]  heap_low;
  logic [63:1] beat1;
  logic [6:0]  heap;
  logic [2:0]  heap_depth;
  logic        hold;
  logic        take_first;
  logic        take_second;
  logic        take_third;
  logic        data_clk;
  logic        beat0_clk;
  logic        beat1_clk;

  // Register the tile's outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      request <= hb_request;
      beat_valid <= hb_valid;
      beat_first <= hb_first;
    end
  end

  // Keep the last beat in the port register until the pool takes the record
  assign take_first = beat_valid & beat_first & ~pending;
  assign take_second = beat_valid & ~beat_first & ~pending & (position == 2'd1);
  assign take_third = beat_valid & ~beat_first & ~pending & (position == 2'd2);
  assign hold = pending | take_third;

  // Return the credit with beat 0. The tile frees the context at the end of
  // beat 2, a cycle before the earliest dispatch with this credit reaches it.
  assign credit_return = take_first;

  // Ask for a follow-up grant as beat 0 of a record arrives. The tile learns of it in the cycle of beat 2.
  assign follow = take_first;

  fpi_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (hb_valid & ~hold),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= hb_data;
  end

  // Follow the beats; a beat without a record in progress is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 2'd0;
      pending <= 1'b0;
    end else begin
      if (take_first) begin
        position <= 2'd1;
      end else if (take_second) begin
        position <= 2'd2;
      end else if (take_third) begin
        position <= 2'd0;
      end
      if (taken) begin
        pending <= 1'b0;
      end else if (take_third) begin
        pending <= 1'b1;
      end
    end
  end

  // Beat 0: tag, coordinates and the low bits of the leaf
  fpi_clock_gate u_beat0_gate (
    .clk        (clk),
    .enable     (take_first),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    tag <= beat_data[fpi_pkg::REC_TAG_LSB +: 16];
    coords <= {beat_data[fpi_pkg::REC_Z_LSB +: 12], beat_data[fpi_pkg::REC_Y_LSB +: 12], beat_data[fpi_pkg::REC_X_LSB +: 12]};
    heap_low <= beat_data[fpi_pkg::REC_LEAF_LSB +: 6];
  end

  // Beat 1: the leaf's top bit, turned with the rest into a depth and a
  // left-aligned path, which the pool and the resume walker use
  assign heap = {beat_data[0], heap_low};

  always_comb begin
    heap_depth = 3'd0;
    for (int level = 1; level < 7; level++) begin
      if (heap[level]) begin
        heap_depth = 3'(level);
      end
    end
  end

  fpi_clock_gate u_beat1_gate (
    .clk        (clk),
    .enable     (take_second),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1 <= beat_data[63:1];
    depth <= heap_depth;
    path <= 6'(heap << (3'd6 - heap_depth));
  end

  // Offer the record from the cycle that beat 2 sits in the port register
  assign complete = pending | take_third;
  assign best = {beat_data[44:0], beat1[63:1]};
  assign error = beat_data[45];

  // Count up to two granted records that the pool does not hold yet, the
  // second one a follow-up. A normal grant waits until the count is 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      hb_accept <= 1'b0;
      outstanding <= 1'b0;
      follow_outstanding <= 1'b0;
    end else begin
      hb_accept <= grant;
      if (grant) begin
        outstanding <= 1'b1;
      end else if (taken) begin
        outstanding <= follow_outstanding;
      end else if (follow_void) begin
        outstanding <= 1'b0;
      end
      if (taken) begin
        follow_outstanding <= 1'b0;
      end else if (grant) begin
        follow_outstanding <= outstanding;
      end
    end
  end

  // Confirm a follow-up grant in the cycle after the pool takes the record before it. The tile raised
  // hb_request in the cycle after the grant only if it had another record to send, otherwise the grant is void.
  always_ff @(posedge clk) begin
    if (reset) begin
      follow_check <= 1'b0;
    end else begin
      follow_check <= taken & follow_outstanding;
    end
  end

  assign follow_void = follow_check & ~request;

  assign idle = ~outstanding;

  // Check that a record with a follow-up behind it is taken at once, because
  // the follow-up's beat 0 lands two cycles later
  follow_take : assert property (@(posedge clk) disable iff (reset || scan_en) !(take_third && follow_outstanding && !taken));
  held_beat : assert property (@(posedge clk) disable iff (reset || scan_en) !(hold && hb_valid));

endmodule
