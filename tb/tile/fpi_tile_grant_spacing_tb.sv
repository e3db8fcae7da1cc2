// Tile bench with a hand-back grant out of spacing

module fpi_tile_grant_spacing_tb;

  import fpi_pkg::*;

  localparam int RECORDS = 2;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic disp_first = 1'b0;
  logic [63:0] disp_data = '0;
  logic hb_request;
  logic hb_accept = 1'b0;
  logic hb_valid;
  logic hb_first;
  logic [63:0] hb_data;
  logic bank_read;
  logic [5:0] bank_addr;
  logic [255:0] bank_row = '0;
  logic [7:0] scan_out;

  logic [255:0] bank [64];
  logic [191:0] records [RECORDS];
  logic [191:0] case_records [256];
  real period_ns = 1.0;
  string test = "beat0";
  int extra_offset;
  int cycle = 0;
  int handbacks = 0;

  fpi_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .disp_valid(disp_valid),
    .disp_first(disp_first),
    .disp_data (disp_data),
    .hb_request(hb_request),
    .hb_accept (hb_accept),
    .hb_valid  (hb_valid),
    .hb_first  (hb_first),
    .hb_data   (hb_data),
    .bank_read (bank_read),
    .bank_addr (bank_addr),
    .bank_row  (bank_row)
  );

  // Clock and bank
  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bank_read) begin
      bank_row <= bank[bank_addr];
    end
    if (hb_valid && hb_first) begin
      handbacks <= handbacks + 1;
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Send one record in three beats
  task automatic dispatch(input logic [191:0] record);
    for (int beat = 0; beat < 3; beat++) begin
      disp_valid <= 1'b1;
      disp_first <= beat == 0;
      disp_data <= record[64*beat +: 64];
      @(posedge clk);
    end
    disp_valid <= 1'b0;
    disp_first <= 1'b0;
    disp_data <= '0;
  endtask

  // Raise hb_accept for one cycle
  task automatic accept_once();
    hb_accept <= 1'b1;
    @(posedge clk);
    hb_accept <= 1'b0;
  endtask

  // Grant at A, with a second grant at A+offset that the link forbids for offsets 1 to 3 and, after a follow-up
  // grant at A+4, at A+5
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test)) begin
    end
    case (test)
      "registered": extra_offset = 1;
      "beat0": extra_offset = 2;
      "beat1": extra_offset = 3;
      "after_follow": extra_offset = 5;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    $readmemh("tests/cases/tile/few/bank.hex", bank);
    $readmemh("tests/cases/tile/few/disp.hex", case_records);
    for (int record = 0; record < RECORDS; record++) begin
      records[record] = case_records[record];
    end

    // Reset, which arms the check, then two records
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int record = 0; record < RECORDS; record++) begin
      dispatch(records[record]);
    end

    // Wait until both searches have ended, so that a follow-up grant finds a context waiting
    repeat (400) @(posedge clk);
    if (!hb_request) begin
      $display("BENCH FAIL cycle %0d: no hand-back request", cycle);
      $finish;
    end

    $display("cycle %0d: grant, then hb_accept again %0d cycles later", cycle, extra_offset);
    accept_once();
    if (extra_offset == 5) begin
      repeat (3) @(posedge clk);
      accept_once();
      accept_once();
    end else begin
      repeat (extra_offset - 1) @(posedge clk);
      accept_once();
    end

    repeat (40) @(posedge clk);
    $display("%0d hand-backs seen", handbacks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
