// Query pool entry

module fpi_pool_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_ingress,
  input  logic [15:0]  ingress_tag,
  input  logic [35:0]  ingress_coords,
  input  logic         write_handback,
  input  logic [15:0]  handback_tag,
  input  logic [35:0]  handback_coords,
  input  logic [107:0] handback_best,
  input  logic         handback_error,
  input  logic [2:0]   handback_depth,
  input  logic [5:0]   handback_path,
  input  logic         write_new,
  input  logic [2:0]   new_tile,
  input  logic [5:0]   new_root,
  input  logic [2:0]   new_depth,
  input  logic [5:0]   new_path,
  input  logic         write_resume,
  input  logic [2:0]   resume_tile,
  input  logic [5:0]   resume_root,
  input  logic [2:0]   resume_depth,
  input  logic [5:0]   resume_path,
  output logic [15:0]  tag,
  output logic [35:0]  coords,
  output logic [107:0] best,
  output logic         error,
  output logic [2:0]   tile,
  output logic [5:0]   root,
  output logic [2:0]   depth,
  output logic [5:0]   path
);

  logic query_clk;
  logic position_clk;

  // Query fields, from the ingress or a hand-back
  fpi_clock_gate u_query_gate (
    .clk        (clk),
    .enable     (write_ingress | write_handback),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (query_clk)
  );

  always_ff @(posedge query_clk) begin
    if (write_handback) begin
      tag <= handback_tag;
      coords <= handback_coords;
      best <= handback_best;
      error <= handback_error;
    end else begin
      tag <= ingress_tag;
      coords <= ingress_coords;
      best <= {3{fpi_pkg::EMPTY_DISTANCE, fpi_pkg::EMPTY_INDEX}};
      error <= 1'b0;
    end
  end

  // Leaf position and target, from a hand-back or either walker
  fpi_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (write_handback | write_new | write_resume),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (write_new) begin
      tile <= new_tile;
      root <= new_root;
      depth <= new_depth;
      path <= new_path;
    end else if (write_resume) begin
      tile <= resume_tile;
      root <= resume_root;
      depth <= resume_depth;
      path <= resume_path;
    end else begin
      tile <= resume_tile;
      root <= resume_root;
      depth <= handback_depth;
      path <= handback_path;
    end
  end

endmodule
