// Query ingress

module fpi_query_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s_query_tvalid,
  input  logic        s_query_tready,
  input  logic [51:0] s_query_tdata,
  input  logic        taken,
  output logic        valid,
  output logic [15:0] tag,
  output logic [35:0] coords
);

  logic accept;
  logic data_clk;

  assign accept = s_query_tvalid & s_query_tready;

  // Hold the query until the pool gives it an entry
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= accept | (valid & ~taken);
    end
  end

  fpi_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    coords <= s_query_tdata[35:0];
    tag <= s_query_tdata[51:36];
  end

endmodule
