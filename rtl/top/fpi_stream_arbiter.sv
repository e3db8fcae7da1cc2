// Load and query stream arbiter

module fpi_stream_arbiter (
  input  logic clk,
  input  logic reset,
  input  logic reset_next,
  input  logic scan_en,
  input  logic s_load_tvalid,
  input  logic s_load_tlast,
  input  logic s_query_tvalid,
  input  logic commit,
  input  logic load_pipe_busy,
  input  logic load_packet_open,
  input  logic ingress_valid,
  input  logic ingress_taken,
  input  logic query_done,
  input  logic result_busy,
  output logic s_load_tready,
  output logic s_query_tready,
  output logic status_busy
);

  logic       committed;
  logic       committed_next;
  logic       query_accepted;
  logic       done_taken;
  logic [7:0] in_flight;
  logic       drained;
  logic       ingress_free_next;
  logic       packet_end;

  // Count queries from acceptance until the pool hands them to the result path. A hand-over counts from its
  // register, because it comes from the east end, and drained already waits for that register to clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      query_accepted <= 1'b0;
      done_taken <= 1'b0;
      in_flight <= 8'd0;
    end else begin
      query_accepted <= s_query_tvalid & s_query_tready;
      done_taken <= query_done;
      in_flight <= in_flight + 8'(query_accepted) - 8'(done_taken);
    end
  end

  // A query accepted in this cycle or the last one is not counted yet, and
  // the result path may report a query one cycle after taking it.
  assign drained = ~s_query_tready & ~query_accepted & (in_flight == 8'd0) & ~result_busy & ~done_taken;

  // Any load beat on offer closes the query stream and clears the commit
  assign committed_next = (committed | commit) & ~s_load_tvalid;
  assign ingress_free_next = ~ingress_valid | ingress_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= 1'b0;
    end else begin
      committed <= committed_next;
    end
  end

  // Close the load stream for the cycle after each packet's last beat, because a
  // COMMIT holds from that cycle on but the load unit decodes it only then.
  assign packet_end = s_load_tvalid & s_load_tready & s_load_tlast;

  // Open the query stream for a query already on offer, and every other cycle
  // at most, so that each opening knows whether the last one delivered. A load
  // that becomes valid with a query in the same cycle therefore wins.
  always_ff @(posedge clk) begin
    s_load_tready <= ~reset_next & ~committed_next & drained & ~packet_end;
    s_query_tready <= ~reset_next & committed_next & s_query_tvalid & ~load_pipe_busy & ~s_query_tready & ingress_free_next;
  end

  always_ff @(posedge clk) begin
    status_busy <= ~reset_next & ((s_query_tvalid & s_query_tready) | query_accepted | (in_flight != 8'd0) | done_taken | result_busy | load_packet_open);
  end

  // A result without an accepted query breaks the one-result rule
  single_result : assert property (@(posedge clk) disable iff (reset || scan_en) !(query_done && in_flight == 8'(done_taken) && !query_accepted));

endmodule
