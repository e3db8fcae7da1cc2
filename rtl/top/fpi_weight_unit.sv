// Weight unit

module fpi_weight_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [15:0]  done_tag,
  input  logic         done_error,
  input  logic [107:0] done_best,
  output logic         weights_valid,
  input  logic         weights_release,
  output logic [16:0]  weight0,
  output logic [16:0]  weight1,
  output logic [16:0]  weight2,
  output logic [2:0]   neighbour_valid,
  output logic [29:0]  neighbour_index,
  output logic [15:0]  result_tag,
  output logic         result_error,
  output logic         busy
);

  import fpi_pkg::*;

  // Count the four-cycle frames from the intake to the weights register
  localparam int FRAMES = 6;
  localparam int INFO_BITS = 50;

  logic [1:0] phase;
  logic stall;
  logic advance;
  logic frame_end;
  logic [FRAMES:1] side_valid;

  // Hold every stage when finished weights still wait at the end of a frame
  assign stall = (phase == 2'd3) & side_valid[FRAMES] & weights_valid & ~weights_release;
  assign advance = ~stall;
  assign frame_end = (phase == 2'd3) & advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else if (advance) begin
      phase <= phase + 2'd1;
    end
  end

  // Take a completed query in the last cycle of a frame
  logic intake_full;
  logic intake_open;
  logic intake_clk;
  logic [107:0] intake_best;
  logic [15:0] intake_tag;
  logic intake_error;

  assign done_ready = frame_end;
  assign intake_open = done_valid & frame_end;

  fpi_clock_gate u_intake_gate (
    .clk        (clk),
    .enable     (intake_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_best <= done_best;
    intake_tag <= done_tag;
    intake_error <= done_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_full <= 1'b0;
    end else if (frame_end) begin
      intake_full <= done_valid;
    end
  end

  // Split the best list
  logic [DIST_BITS-1:0] distance [3];
  logic [29:0] intake_index;
  logic [2:0] present;
  logic [2:0] intake_neighbours;

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    assign distance[entry] = intake_best[ENTRY_BITS*entry+INDEX_BITS +: DIST_BITS];
    assign intake_index[INDEX_BITS*entry +: INDEX_BITS] = intake_best[ENTRY_BITS*entry +: INDEX_BITS];
    assign present[entry] = distance[entry] != EMPTY_DISTANCE;
  end

  // Drop every entry of a list without entry 0, which has no neighbour
  assign intake_neighbours = {present[2] & present[0], present[1] & present[0], present[0]};

  // Normalize one distance a cycle in the first three cycles of a frame
  logic [DIST_BITS-1:0] selected;
  logic zero;
  logic [4:0] leading;
  logic [15:0] aligned;
  logic normalize_open;
  logic normalize_clk;
  logic normal_valid;
  logic [15:0] normal;
  logic [4:0] normal_exponent;

  always_comb begin
    case (phase)
      2'd0: selected = distance[0];
      2'd1: selected = distance[1];
      default: selected = distance[2];
    endcase
  end

  always_comb begin
    leading = 5'd0;
    for (int position = 1; position < DIST_BITS; position++) begin
      if (selected[position]) begin
        leading = 5'(position);
      end
    end
  end

  // Distance 0 counts as 1, which is set at the register so that the zero test stays off the shifter.
  assign zero = selected == '0;
  assign aligned = 16'((selected << (5'(DIST_BITS - 1) - leading)) >> (DIST_BITS - 16));
  assign normalize_open = intake_full & (phase != 2'd3);

  fpi_clock_gate u_normalize_gate (
    .clk        (clk),
    .enable     (normalize_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normal <= zero ? 16'h8000 : aligned;
    normal_exponent <= leading;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else if (advance) begin
      normal_valid <= normalize_open;
    end
  end

  // Divide three distances a frame, and the sum of an older result in the free cycle
  logic [15:0] sum_normal;
  logic [4:0] sum_normal_exponent;
  logic divide_valid;
  logic [15:0] divide_normal;
  logic [4:0] divide_exponent;
  logic [16:0] quotient;
  logic [4:0] exponent;

  assign divide_valid = (phase == 2'd0) ? side_valid[4] : normal_valid;
  assign divide_normal = (phase == 2'd0) ? sum_normal : normal;
  assign divide_exponent = (phase == 2'd0) ? sum_normal_exponent : normal_exponent;

  fpi_reciprocal u_reciprocal (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (divide_valid),
    .in_normal  (divide_normal),
    .in_exponent(divide_exponent),
    .quotient   (quotient),
    .exponent   (exponent)
  );

  // Scale the reciprocals to the exponent of entry 0
  logic [INFO_BITS-1:0] info [FRAMES+1];
  logic [16:0] scaled;
  logic [4:0] scale_shift;
  logic nearest_open;
  logic nearest_clk;
  logic [16:0] nearest_quotient;
  logic [4:0] nearest_exponent;
  logic entry1_open;
  logic entry1_clk;
  logic [16:0] entry1_share;
  logic scale_valid;

  assign scale_valid = (phase == 2'd2) ? info[2][1] : info[2][2];
  assign scale_shift = exponent - nearest_exponent;
  assign scaled = scale_valid ? (quotient >> scale_shift) : 17'd0;
  assign nearest_open = (phase == 2'd1) & side_valid[2];
  assign entry1_open = (phase == 2'd2) & side_valid[2];

  fpi_clock_gate u_nearest_gate (
    .clk        (clk),
    .enable     (nearest_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (nearest_clk)
  );

  fpi_clock_gate u_entry1_gate (
    .clk        (clk),
    .enable     (entry1_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (entry1_clk)
  );

  always_ff @(posedge nearest_clk) begin
    nearest_quotient <= quotient;
    nearest_exponent <= exponent;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_share <= scaled;
  end

  // Carry each result's tag, indices and shares a frame at a time
  logic [16:0] share0;
  logic [16:0] share1 [3:FRAMES];
  logic [16:0] share2 [3:FRAMES];

  assign info[0] = {intake_tag, intake_error, intake_index, intake_neighbours};

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= '0;
    end else if (frame_end) begin
      side_valid <= {side_valid[FRAMES-1:1], intake_full};
    end
  end

  for (genvar stage = 1; stage <= FRAMES; stage++) begin : g_side
    logic stage_open;
    logic stage_clk;
    logic [INFO_BITS-1:0] stage_info;

    if (stage == 1) begin : g_from_intake
      assign stage_open = frame_end & intake_full;
    end else begin : g_from_side
      assign stage_open = frame_end & side_valid[stage-1];
    end

    fpi_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_open),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_info <= info[stage-1];
    end

    assign info[stage] = stage_info;

    // Keep entry 0's share for the sum only
    if (stage == 3) begin : g_shares
      logic [16:0] stage_share0;
      logic [16:0] stage_share1;
      logic [16:0] stage_share2;

      always_ff @(posedge stage_clk) begin
        stage_share0 <= nearest_quotient;
        stage_share1 <= entry1_share;
        stage_share2 <= scaled;
      end

      assign share0 = stage_share0;
      assign share1[stage] = stage_share1;
      assign share2[stage] = stage_share2;
    end else if (stage > 3) begin : g_late_shares
      logic [16:0] stage_share1;
      logic [16:0] stage_share2;

      always_ff @(posedge stage_clk) begin
        stage_share1 <= share1[stage-1];
        stage_share2 <= share2[stage-1];
      end

      assign share1[stage] = stage_share1;
      assign share2[stage] = stage_share2;
    end
  end

  // Normalize the sum of the shares
  logic [17:0] total;
  logic sum_open;
  logic sum_clk;

  assign total = 18'(share0) + 18'(share1[3]) + 18'(share2[3]);
  assign sum_open = (phase == 2'd0) & side_valid[3];

  fpi_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (total[17]) begin
      sum_normal <= total[17:2];
      sum_normal_exponent <= 5'd17;
    end else if (total[16]) begin
      sum_normal <= total[16:1];
      sum_normal_exponent <= 5'd16;
    end else begin
      sum_normal <= total[15:0];
      sum_normal_exponent <= 5'd15;
    end
  end

  // Hold the reciprocal of the sum
  logic reciprocal_open;
  logic reciprocal_clk;
  logic [16:0] sum_quotient;
  logic [1:0] sum_scale;

  assign reciprocal_open = (phase == 2'd0) & side_valid[FRAMES];

  fpi_clock_gate u_reciprocal_gate (
    .clk        (clk),
    .enable     (reciprocal_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (reciprocal_clk)
  );

  // Keep the sum's exponent as 0, 1 or 2 above 15
  always_ff @(posedge reciprocal_clk) begin
    sum_quotient <= quotient;
    sum_scale <= exponent[1:0] + 2'd1;
  end

  // Multiply the shares of entries 1 and 2 in turn by both halves of the sum's reciprocal. Entry 1 takes the
  // reciprocal straight from the divider in the cycle that it leaves, so both products still end in the frame.
  logic [16:0] factor_share;
  logic [16:0] factor_quotient;
  logic partial_open;
  logic partial_clk;
  logic [25:0] partial_low;
  logic [24:0] partial_high;

  assign factor_share = (phase == 2'd0) ? share1[FRAMES] : share2[FRAMES];
  assign factor_quotient = (phase == 2'd0) ? quotient : sum_quotient;
  assign partial_open = ((phase == 2'd0) | (phase == 2'd1)) & side_valid[FRAMES];

  fpi_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (partial_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= factor_share * factor_quotient[8:0];
    partial_high <= factor_share * factor_quotient[16:9];
  end

  // Add the halves and the rounding term, and keep bits 32 to 15
  logic [32:0] rounding;
  logic product_open;
  logic product_clk;
  logic [17:0] product;
  logic [16:0] rounded;
  logic weight1_open;
  logic weight1_clk;
  logic [16:0] held_weight1;

  always_comb begin
    case (sum_scale)
      2'd1: rounding = 33'h0_0000_8000;
      2'd2: rounding = 33'h0_0001_0000;
      default: rounding = 33'h0_0000_4000;
    endcase
  end

  assign product_open = ((phase == 2'd1) | (phase == 2'd2)) & side_valid[FRAMES];

  fpi_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 18'(({partial_high, 9'd0} + 34'(partial_low) + 34'(rounding)) >> 15);
  end

  always_comb begin
    case (sum_scale)
      2'd1: rounded = product[17:1];
      2'd2: rounded = {1'b0, product[17:2]};
      default: rounded = product[16:0];
    endcase
  end

  assign weight1_open = (phase == 2'd2) & side_valid[FRAMES];

  fpi_clock_gate u_weight1_gate (
    .clk        (clk),
    .enable     (weight1_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (weight1_clk)
  );

  always_ff @(posedge weight1_clk) begin
    held_weight1 <= rounded;
  end

  // Hand the weights to the blend
  logic weights_open;
  logic weights_clk;
  logic [16:0] nearest_weight;
  logic [INFO_BITS-1:0] weights_info;

  assign weights_open = frame_end & side_valid[FRAMES];
  assign nearest_weight = info[FRAMES][0] ? 17'(18'h10000 - 18'(held_weight1) - 18'(rounded)) : 17'd0;

  fpi_clock_gate u_weights_gate (
    .clk        (clk),
    .enable     (weights_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    weight0 <= nearest_weight;
    weight1 <= held_weight1;
    weight2 <= rounded;
    weights_info <= info[FRAMES];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weights_valid <= 1'b0;
    end else if (weights_open) begin
      weights_valid <= 1'b1;
    end else if (weights_release) begin
      weights_valid <= 1'b0;
    end
  end

  assign {result_tag, result_error, neighbour_index, neighbour_valid} = weights_info;
  assign busy = intake_full | (|side_valid) | weights_valid;

endmodule
