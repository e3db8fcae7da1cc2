// Search tile fetch and pop scheduler

module fpi_tile_scheduler
  import fpi_pkg::*;
#(
  parameter int CONTEXT_COUNT = CONTEXTS,
  parameter int CONTEXT_BITS = 3
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [CONTEXT_COUNT-1:0]               ready,
  input  logic [CONTEXT_COUNT-1:0]               request_read,
  input  logic [CONTEXT_COUNT-1:0][ROW_BITS-1:0] request_row,
  output logic [CONTEXT_COUNT-1:0]               grant,
  output logic                                   issue_read,
  output logic [ROW_BITS-1:0]                    issue_row,
  output logic [CONTEXT_BITS-1:0]                issue_context
);

  logic [CONTEXT_BITS-1:0] last;
  logic [CONTEXT_BITS-1:0] first_ready;
  logic [CONTEXT_BITS-1:0] first_after_last;
  logic                    any_after_last;
  logic                    any_ready;

  // find the first ready context after the last grant, and the first overall
  always_comb begin
    first_ready = '0;
    first_after_last = '0;
    any_after_last = 1'b0;
    for (int c = CONTEXT_COUNT - 1; c >= 0; c--) begin
      if (ready[c]) begin
        first_ready = CONTEXT_BITS'(c);
      end
      if (ready[c] && CONTEXT_BITS'(c) > last) begin
        first_after_last = CONTEXT_BITS'(c);
        any_after_last = 1'b1;
      end
    end
  end

  assign any_ready = |ready;
  assign issue_context = any_after_last ? first_after_last : first_ready;

  always_comb begin
    grant = '0;
    if (any_ready) begin
      grant[issue_context] = 1'b1;
    end
  end

  assign issue_read = any_ready && request_read[issue_context];
  assign issue_row = request_row[issue_context];

  // remember the last grant
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
    end else if (any_ready) begin
      last <= issue_context;
    end
  end

endmodule
