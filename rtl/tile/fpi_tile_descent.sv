// Search tile descent and far-child push

module fpi_tile_descent
  import fpi_pkg::*;
#(
  parameter int CONTEXT_BITS = 3
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // row register
  input  logic                    row_valid,
  input  logic [CONTEXT_BITS-1:0] row_context,
  input  logic [ROW_BITS-1:0]     row_address,
  input  logic [1:0]              row_axis,
  input  logic [COORD_BITS-1:0]   row_split,
  input  logic [ROW_BITS-1:0]     row_left,
  input  logic [3*COORD_BITS-1:0] row_query,
  input  logic                    row_stack_full,

  // next step of the context
  output logic                    descent_write,
  output logic [CONTEXT_BITS-1:0] descent_context,
  output logic                    descent_leaf,
  output logic                    descent_error,
  output logic [ROW_BITS-1:0]     descent_near,

  // far child with its bound
  output logic                    push_write,
  output logic [CONTEXT_BITS-1:0] push_context,
  output logic [ROW_BITS-1:0]     push_row,
  output logic [2*COORD_BITS-1:0] push_bound
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = '1;

  logic                    leaf;
  logic [COORD_BITS-1:0]   coordinate;
  logic                    below;
  logic [ROW_BITS-1:0]     right;
  logic                    bad_child;
  logic                    overflow;
  logic [ROW_BITS-1:0]     far_row;
  logic [COORD_BITS-1:0]   offset;
  logic                    push_pending;
  logic                    descent_clk;
  logic                    push_clk;
  logic [2*COORD_BITS-1:0] bound_terms;
  logic [2*COORD_BITS-1:0] bound_cross;

  // choose the near child
  assign leaf = row_axis == AXIS_LEAF;
  always_comb begin
    case (row_axis)
      2'd1: coordinate = row_query[COORD_BITS +: COORD_BITS];
      2'd2: coordinate = row_query[2*COORD_BITS +: COORD_BITS];
      default: coordinate = row_query[0 +: COORD_BITS];
    endcase
  end

  assign below = coordinate < row_split;
  assign right = row_address + 1'b1;

  // check the child range and overflow exits
  assign bad_child = !leaf && (row_left > LAST_ROW - 1'b1 || row_address == LAST_ROW);
  assign overflow = !leaf && row_stack_full;

  fpi_clock_gate u_descent_gate (
    .clk        (clk),
    .enable     (row_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (descent_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      descent_write <= 1'b0;
    end else begin
      descent_write <= row_valid;
    end
  end

  always_ff @(posedge descent_clk) begin
    descent_context <= row_context;
    descent_leaf <= leaf;
    descent_error <= bad_child || overflow;
    if (below) begin
      descent_near <= row_left;
      far_row <= right;
      offset <= row_split - coordinate;
    end else begin
      descent_near <= right;
      far_row <= row_left;
      offset <= coordinate - row_split;
    end
  end

  // square the far child's bound over two cycles
  assign push_pending = descent_write && !descent_leaf && !descent_error;

  fpi_clock_gate u_push_gate (
    .clk        (clk),
    .enable     (push_pending),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      push_write <= 1'b0;
    end else begin
      push_write <= push_pending;
    end
  end

  always_ff @(posedge push_clk) begin
    push_context <= descent_context;
    push_row <= far_row;
  end

  fpi_tile_squarer u_bound (
    .clk         (push_clk),
    .value       (offset),
    .square_terms(bound_terms),
    .cross_term  (bound_cross)
  );

  assign push_bound = bound_terms + bound_cross;

endmodule
