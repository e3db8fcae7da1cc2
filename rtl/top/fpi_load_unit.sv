// Load unit

module fpi_load_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         scan_en,
  input  logic         s_load_tvalid,
  input  logic         s_load_tready,
  input  logic [255:0] s_load_tdata,
  input  logic         s_load_tlast,
  input  logic         result_error,
  output logic         command_valid,
  output logic [1:0]   command_kind,
  output logic [2:0]   command_target,
  output logic [7:0]   command_row,
  output logic [255:0] command_data,
  output logic         commit,
  output logic         beat_valid,
  output logic         packet_open,
  output logic         status_error
);

  typedef enum logic [1:0] {
    RESYNC,
    HEADER,
    PAYLOAD,
    DISCARD
  } load_state_t;

  load_state_t state;
  load_state_t state_next;
  logic        beat_last;
  logic        beat_used;
  logic [255:0] beat_data;
  logic        beat_clk;
  logic        loading;
  logic        loading_next;
  logic [1:0]  kind_next;
  logic [2:0]  target_next;
  logic [7:0]  row_next;
  logic [8:0]  remaining;
  logic [8:0]  remaining_next;
  logic        fault;
  logic        error_clear;
  logic        packet_open_state;

  logic [7:0]  packet_type;
  logic [7:0]  packet_target;
  logic [7:0]  packet_start;
  logic [15:0] packet_count;
  logic [16:0] packet_end;
  logic        marker_ok;
  logic        shape_ok;
  logic        header_ok;
  logic        final_beat;

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= s_load_tvalid & s_load_tready;
      beat_last <= s_load_tlast;
    end
  end

  fpi_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (s_load_tvalid & s_load_tready),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_load_tdata;
  end

  // Drop only the beat taken in the cycle before the reset, which the reset discards
  assign beat_used = beat_valid & ~reset;

  // Check a header
  assign packet_type = beat_data[39:32];
  assign packet_target = beat_data[47:40];
  assign packet_start = beat_data[55:48];
  assign packet_count = beat_data[71:56];
  assign packet_end = {9'd0, packet_start} + {1'b0, packet_count};
  assign marker_ok = (beat_data[31:0] == fpi_pkg::LOAD_MARKER);

  always_comb begin
    case (packet_type)
      fpi_pkg::PACKET_BANK: shape_ok = (packet_count != 16'd0) & (packet_end <= 17'd64) & (packet_target < 8'd8);
      fpi_pkg::PACKET_FEATURE: shape_ok = (packet_count != 16'd0) & (packet_end <= 17'd256) & (packet_target < 8'd4);
      fpi_pkg::PACKET_TREE: shape_ok = (packet_count != 16'd0) & (packet_end <= 17'd8);
      fpi_pkg::PACKET_NOP: shape_ok = (packet_count == 16'd0);
      fpi_pkg::PACKET_BEGIN: shape_ok = (packet_count == 16'd0);
      fpi_pkg::PACKET_COMMIT: shape_ok = (packet_count == 16'd0) & loading;
      default: shape_ok = 1'b0;
    endcase
  end

  // The last flag must sit exactly on the packet's last beat
  assign header_ok = marker_ok & shape_ok & (beat_last == (packet_count == 16'd0));
  assign final_beat = (remaining == 9'd1);

  // Step through the packets
  always_comb begin
    state_next = state;
    loading_next = loading;
    kind_next = command_kind;
    target_next = command_target;
    row_next = command_row;
    remaining_next = remaining;
    fault = 1'b0;
    error_clear = 1'b0;
    commit = 1'b0;
    command_valid = 1'b0;

    if (beat_used) begin
      case (state)
        HEADER: begin
          if (!header_ok) begin
            fault = 1'b1;
          end else if (packet_type == fpi_pkg::PACKET_BEGIN) begin
            loading_next = 1'b1;
            error_clear = 1'b1;
          end else if (packet_type == fpi_pkg::PACKET_COMMIT) begin
            loading_next = 1'b0;
            commit = 1'b1;
          end else if (packet_type != fpi_pkg::PACKET_NOP) begin
            state_next = PAYLOAD;
            kind_next = packet_type[1:0];
            target_next = packet_target[2:0];
            row_next = packet_start;
            remaining_next = packet_count[8:0];
          end
        end
        PAYLOAD: begin
          if (beat_last != final_beat) begin
            fault = 1'b1;
          end else begin
            command_valid = 1'b1;
            row_next = command_row + 8'd1;
            remaining_next = remaining - 9'd1;
            if (final_beat) begin
              state_next = HEADER;
            end
          end
        end
        default: begin
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end

    // Drop the rest of a faulty packet, up to and including its last beat
    if (fault) begin
      loading_next = 1'b0;
      state_next = beat_last ? HEADER : DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESYNC;
      loading <= 1'b0;
    end else begin
      state <= state_next;
      loading <= loading_next;
    end
  end

  // Clear the status with the reset input, a cycle before the logic
  always_ff @(posedge clk) begin
    status_error <= ~reset_next & ((status_error & ~error_clear) | fault | result_error);
  end

  // A packet is open from a taken beat without the last flag to the beat with it,
  // whether its beats are used or discarded
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open_state <= 1'b0;
    end else if (beat_valid) begin
      packet_open_state <= ~beat_last;
    end
  end

  assign packet_open = beat_valid ? ~beat_last : packet_open_state;

  always_ff @(posedge clk) begin
    command_kind <= kind_next;
    command_target <= target_next;
    command_row <= row_next;
    remaining <= remaining_next;
  end

  assign command_data = beat_data;

endmodule
