// Hand-back link of one tile with the top's reset

module fpi_handback_link
  import fpi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // context table of the tile
  input  logic [CONTEXTS-1:0]     finished,
  input  logic [TAG_BITS-1:0]     send_tag,
  input  logic [3*COORD_BITS-1:0] send_query,
  input  logic [LEAF_BITS-1:0]    send_leaf,
  input  logic [3*ENTRY_BITS-1:0] send_best,
  input  logic                    send_error,
  output logic [2:0]              send_context,
  output logic                    hand_back_done,

  // link control and pool of the top
  input  logic                    grant,
  input  logic                    pool_take,
  output logic                    hb_accept,
  output logic                    request,
  output logic                    follow,
  output logic                    follow_void,
  output logic                    idle,
  output logic                    credit_return,
  output logic                    complete,
  output logic [15:0]             tag,
  output logic [35:0]             coords,
  output logic [107:0]            best,
  output logic                    error,
  output logic [2:0]              depth,
  output logic [5:0]              path
);

  logic tile_rst_n;
  logic reset;
  logic reset_next;
  logic tile_reset_n;
  logic taken;
  logic hb_request;
  logic hb_valid;
  logic hb_first;
  logic [63:0] hb_data;

  fpi_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_rst_n(tile_rst_n),
    .reset     (reset),
    .reset_next(reset_next)
  );

  // Register the tile's reset pin as the tile does
  always_ff @(posedge clk) begin
    tile_reset_n <= tile_rst_n;
  end

  fpi_tile_handback_tx u_tx (
    .clk           (clk),
    .reset         (!tile_reset_n),
    .hb_request    (hb_request),
    .hb_accept     (hb_accept),
    .hb_valid      (hb_valid),
    .hb_first      (hb_first),
    .hb_data       (hb_data),
    .finished      (finished),
    .send_context  (send_context),
    .hand_back_done(hand_back_done),
    .send_tag      (send_tag),
    .send_query    (send_query),
    .send_leaf     (send_leaf),
    .send_best     (send_best),
    .send_error    (send_error)
  );

  // The pool's hand-back arbiter grants only a receiver that offers a record
  assign taken = pool_take & complete;

  fpi_handback_rx u_rx (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .hb_request   (hb_request),
    .hb_valid     (hb_valid),
    .hb_first     (hb_first),
    .hb_data      (hb_data),
    .hb_accept    (hb_accept),
    .grant        (grant),
    .taken        (taken),
    .request      (request),
    .follow       (follow),
    .follow_void  (follow_void),
    .idle         (idle),
    .credit_return(credit_return),
    .complete     (complete),
    .tag          (tag),
    .coords       (coords),
    .best         (best),
    .error        (error),
    .depth        (depth),
    .path         (path)
  );

endmodule
