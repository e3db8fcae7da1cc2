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
  output logic         idle,
  output logic         credit_return,
  output logic         complete,
  output logic [173:0] record
);

  logic        pending;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic [1:0]  position;
  logic        outstanding;
  logic [57:0] beat0;
  logic [63:0] beat1;
  logic        hold;
  logic        take_first;
  logic        take_second;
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
  assign credit_return = beat_valid & ~beat_first & ~pending & (position == 2'd2);
  assign hold = pending | credit_return;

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
      end else if (credit_return) begin
        position <= 2'd0;
      end
      if (taken) begin
        pending <= 1'b0;
      end else if (credit_return) begin
        pending <= 1'b1;
      end
    end
  end

  fpi_clock_gate u_beat0_gate (
    .clk        (clk),
    .enable     (take_first),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= {beat_data[63:58], beat_data[51:0]};
  end

  fpi_clock_gate u_beat1_gate (
    .clk        (clk),
    .enable     (take_second),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1 <= beat_data;
  end

  // Offer the record from the cycle that beat 2 sits in the port register
  assign complete = pending | credit_return;
  assign record = {beat_data[45:0], beat1, beat0[57:52], 6'd0, beat0[51:0]};

  // Grant one record at a time; the next grant may come in the cycle the pool
  // takes the last record
  always_ff @(posedge clk) begin
    if (reset) begin
      hb_accept <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      hb_accept <= grant;
      if (grant) begin
        outstanding <= 1'b1;
      end else if (taken) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign idle = ~outstanding | taken;

endmodule
