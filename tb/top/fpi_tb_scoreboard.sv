// Port checks and result scoreboard of the top testbench

module fpi_tb_scoreboard (
  input logic         clk,
  input logic         rst_n,
  input logic         s_load_tvalid,
  input logic         s_load_tready,
  input logic [255:0] s_load_tdata,
  input logic         s_load_tlast,
  input logic         s_query_tvalid,
  input logic         s_query_tready,
  input logic [63:0]  s_query_tdata,
  input logic         m_result_tvalid,
  input logic         m_result_tready,
  input logic [255:0] m_result_tdata,
  input logic [16:0]  m_result_tuser,
  input logic         m_result_tlast,
  input logic         status_busy,
  input logic         status_error
);

  import fpi_pkg::*;

  typedef logic [272:0] expect_line_t;
  typedef enum int {RESYNC, HEADER, PAYLOAD, DISCARD} load_mode_t;

  // The handshake outputs are low from cycle a+1 to b+5 of a reset that holds rst_n low in cycles a to b.
  localparam int CLOSED_CYCLES = 5;
  localparam int REPORTED_ERRORS = 20;

  // Keep expected results by tag
  expect_line_t staged [int];
  expect_line_t current [int];
  expect_line_t in_flight [int];
  logic discarded [int];

  // Count events for the sequence
  int unsigned errors;
  longint cycle;
  longint last_low;
  logic armed;
  int unsigned accepted;
  int unsigned returned;
  int unsigned returned_errors;
  int unsigned discarded_count;
  int unsigned load_taken;
  int unsigned load_faults;
  int unsigned commits;
  int unsigned resets;
  int unsigned peak_in_flight;
  int unsigned load_waits;
  longint first_query_cycle;
  longint last_result_cycle;
  longint commit_cycle;

  // Track the load unit as the interface describes it
  load_mode_t mode;
  logic loading;
  logic committed;
  logic packet_open;
  logic error_flag;
  int payload_length;
  int payload_received;

  // Remember the cycle before
  logic previous_armed;
  logic previous_load_valid;
  logic previous_query_valid;
  logic previous_committed;
  logic previous_busy;
  logic previous_error;
  logic previous_result_valid;
  logic previous_result_ready;
  logic previous_reset;
  logic [255:0] previous_result_data;
  logic [16:0] previous_result_user;
  logic load_ready_after_reset;

  initial begin
    errors = 0;
    cycle = 0;
    last_low = -100;
    armed = 1'b0;
    accepted = 0;
    returned = 0;
    returned_errors = 0;
    discarded_count = 0;
    load_taken = 0;
    load_faults = 0;
    commits = 0;
    resets = 0;
    peak_in_flight = 0;
    load_waits = 0;
    first_query_cycle = -1;
    last_result_cycle = -1;
    commit_cycle = -1;
    mode = RESYNC;
    loading = 1'b0;
    committed = 1'b0;
    packet_open = 1'b0;
    error_flag = 1'b0;
    payload_length = 0;
    payload_received = 0;
    previous_armed = 1'b0;
    previous_load_valid = 1'b0;
    previous_query_valid = 1'b0;
    previous_committed = 1'b0;
    previous_busy = 1'b0;
    previous_error = 1'b0;
    previous_result_valid = 1'b0;
    previous_result_ready = 1'b0;
    previous_reset = 1'b0;
    previous_result_data = '0;
    previous_result_user = '0;
    load_ready_after_reset = 1'b0;
  end

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // Stage the frame that the next COMMIT makes current
  function automatic void stage(expect_line_t line);
    staged[int'(line[271:256])] = line;
  endfunction

  // expectation of a query that the testbench makes itself under the committed frame
  function automatic void add_current(expect_line_t line);
    current[int'(line[271:256])] = line;
  endfunction

  function automatic void clear_stage();
    staged.delete();
  endfunction

  function automatic int unsigned outstanding();
    return in_flight.num();
  endfunction

  function automatic void restart_timing();
    first_query_cycle = -1;
    last_result_cycle = -1;
  endfunction

  // Apply the header and payload rules of the load stream
  function automatic void load_fault(logic last);
    load_faults = load_faults + 1;
    error_flag = 1'b1;
    loading = 1'b0;
    mode = last ? HEADER : DISCARD;
  endfunction

  function automatic logic take_header(logic last, logic [255:0] data);
    logic [7:0] kind;
    logic [7:0] target;
    int start;
    int length;
    int lowest;
    int highest;
    logic target_ok;

    kind = data[39:32];
    target = data[47:40];
    start = int'(data[55:48]);
    length = int'(data[71:56]);
    lowest = 0;
    highest = 0;
    target_ok = 1'b1;
    case (kind)
      PACKET_BANK: begin
        lowest = 1;
        highest = 64 - start;
        target_ok = target < 8;
      end
      PACKET_FEATURE: begin
        lowest = 1;
        highest = 256 - start;
        target_ok = target < 4;
      end
      PACKET_TREE: begin
        lowest = 1;
        highest = 8 - start;
      end
      default: begin
      end
    endcase

    if (data[31:0] != LOAD_MARKER || kind > PACKET_COMMIT || length < lowest || length > highest || !target_ok
        || (length == 0) != last) begin
      load_fault(last);
      return 1'b0;
    end
    if (length > 0) begin
      mode = PAYLOAD;
      payload_length = length;
      payload_received = 0;
      return 1'b0;
    end
    if (kind == PACKET_BEGIN) begin
      loading = 1'b1;
      error_flag = 1'b0;
    end
    if (kind == PACKET_COMMIT) begin
      if (!loading) begin
        load_fault(last);
        return 1'b0;
      end
      loading = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic take_load_beat(logic last, logic [255:0] data);
    logic commit;

    commit = 1'b0;
    load_taken = load_taken + 1;
    case (mode)
      RESYNC, DISCARD: begin
        if (last) begin
          mode = HEADER;
        end
      end
      HEADER: begin
        commit = take_header(last, data);
      end
      default: begin
        payload_received = payload_received + 1;
        if (last != (payload_received == payload_length)) begin
          load_fault(last);
        end else if (last) begin
          mode = HEADER;
        end
      end
    endcase
    packet_open = !last;
    return commit;
  endfunction

  function automatic void take_query(logic [63:0] data);
    int tag;

    tag = int'(data[51:36]);
    accepted = accepted + 1;
    if (first_query_cycle < 0) begin
      first_query_cycle = cycle;
    end
    discarded.delete(tag);
    if (in_flight.num() >= peak_in_flight) begin
      peak_in_flight = in_flight.num() + 1;
    end
    if (in_flight.exists(tag)) begin
      fail($sformatf("testbench offered tag %04h while a query with that tag is in flight", tag));
    end else if (!current.exists(tag)) begin
      fail($sformatf("query tag %04h has no expected result in the committed frame", tag));
    end else begin
      in_flight[tag] = current[tag];
    end
  endfunction

  function automatic void take_result(logic [255:0] data, logic [16:0] user);
    int tag;
    expect_line_t line;

    tag = int'(user[15:0]);
    last_result_cycle = cycle;
    if (user[16]) begin
      error_flag = 1'b1;
    end
    if (!in_flight.exists(tag)) begin
      if (discarded.exists(tag)) begin
        fail($sformatf("result for tag %04h after a reset that discarded its query", tag));
      end else begin
        fail($sformatf("result for tag %04h, which no query in flight has (unknown or repeated)", tag));
      end
      return;
    end
    line = in_flight[tag];
    in_flight.delete(tag);
    returned = returned + 1;
    if (user[16]) begin
      returned_errors = returned_errors + 1;
    end
    if (user[16] !== line[272] || data !== line[255:0]) begin
      fail($sformatf("result for tag %04h: expected error %0d data %064h, got error %0d data %064h",
                     tag, line[272], line[255:0], user[16], data));
    end
  endfunction

  always @(posedge clk) begin
    logic closed;
    logic load_transfer;
    logic query_transfer;
    logic result_transfer;
    logic busy_model;
    logic error_model;
    logic committed_now;
    logic commit;
    logic was_armed;
    longint since_low;

    since_low = cycle - last_low;
    closed = armed && since_low >= 1 && since_low <= CLOSED_CYCLES;
    load_transfer = s_load_tvalid === 1'b1 && s_load_tready === 1'b1;
    query_transfer = s_query_tvalid === 1'b1 && s_query_tready === 1'b1;
    result_transfer = m_result_tvalid === 1'b1 && m_result_tready === 1'b1;
    busy_model = in_flight.num() > 0 || packet_open;
    error_model = error_flag;
    committed_now = committed;
    was_armed = armed;

    if (armed) begin
      // Reject unknown outputs once the reset register has acted
      if (since_low >= 2 && $isunknown({s_load_tready, s_query_tready, m_result_tvalid, status_busy, status_error})) begin
        fail("a handshake or status output is unknown");
      end

      // Keep every port closed while the top is in reset
      if (closed && (s_load_tready !== 1'b0 || s_query_tready !== 1'b0 || m_result_tvalid !== 1'b0)) begin
        fail($sformatf("port open in reset: s_load_tready %b s_query_tready %b m_result_tvalid %b",
                       s_load_tready, s_query_tready, m_result_tvalid));
      end

      // Allow loads only into a drained block with no commit
      if (s_load_tready === 1'b1 && committed_now) begin
        fail($sformatf("s_load_tready high while the configuration is committed (COMMIT taken %0d cycles before)",
                       cycle - commit_cycle));
      end
      if (s_load_tready === 1'b1 && in_flight.num() > 0) begin
        fail($sformatf("s_load_tready high with %0d queries in flight", in_flight.num()));
      end

      // Allow queries only under a commit, after a cycle with a query and no load beat
      if (s_query_tready === 1'b1 && !(previous_armed && previous_committed && !previous_load_valid && previous_query_valid)) begin
        fail($sformatf("s_query_tready high after a cycle with committed %b s_load_tvalid %b s_query_tvalid %b",
                       previous_committed, previous_load_valid, previous_query_valid));
      end

      // Check the result stream rules
      if (!closed && m_result_tvalid !== 1'b1 && (m_result_tdata !== '0 || m_result_tuser !== '0)) begin
        fail("m_result_tdata or m_result_tuser not zero while m_result_tvalid is low");
      end
      if (!closed && m_result_tlast !== m_result_tvalid) begin
        fail($sformatf("m_result_tlast is %b with m_result_tvalid %b", m_result_tlast, m_result_tvalid));
      end
      if (previous_armed && previous_result_valid && !previous_result_ready && !previous_reset) begin
        if (m_result_tvalid !== 1'b1) begin
          fail("m_result_tvalid fell before the result was taken");
        end else if (m_result_tdata !== previous_result_data || m_result_tuser !== previous_result_user) begin
          fail("result changed while it waited for m_result_tready");
        end
      end

      // Check that status outputs follow their events within two cycles
      if (previous_armed && busy_model == previous_busy && status_busy !== busy_model) begin
        fail($sformatf("status_busy is %b, expected %b (%0d queries in flight, load packet open %b)",
                       status_busy, busy_model, in_flight.num(), packet_open));
      end
      if (previous_armed && error_model == previous_error && status_error !== error_model) begin
        fail($sformatf("status_error is %b, expected %b", status_error, error_model));
      end

      // Expect the load port open 6 or 7 cycles after the last reset cycle
      if (since_low == 6) begin
        load_ready_after_reset = s_load_tready === 1'b1;
      end
      if (since_low == 7 && !load_ready_after_reset && s_load_tready !== 1'b1) begin
        fail("s_load_tready did not rise 6 or 7 cycles after the reset");
      end
    end

    // Count cycles in which a drained block leaves a load beat waiting
    if (armed && !closed && s_load_tvalid === 1'b1 && s_load_tready !== 1'b1 && in_flight.num() == 0 && !committed_now) begin
      load_waits = load_waits + 1;
    end

    // Take the transfers of this cycle
    if (result_transfer) begin
      take_result(m_result_tdata, m_result_tuser);
    end
    if (query_transfer) begin
      take_query(s_query_tdata);
    end
    commit = 1'b0;
    if (load_transfer) begin
      commit = take_load_beat(s_load_tlast, s_load_tdata);
    end
    if (commit) begin
      committed = 1'b1;
      commits = commits + 1;
      commit_cycle = cycle;
      if (staged.num() > 0) begin
        current = staged;
        staged.delete();
      end
    end else if (s_load_tvalid === 1'b1) begin
      committed = 1'b0;
    end

    // Discard every query in flight on a reset and reopen the load unit in RESYNC
    if (rst_n !== 1'b1) begin
      foreach (in_flight[tag]) begin
        discarded[tag] = 1'b1;
      end
      discarded_count = discarded_count + in_flight.num();
      in_flight.delete();
      committed = 1'b0;
      loading = 1'b0;
      mode = RESYNC;
      packet_open = 1'b0;
      error_flag = 1'b0;
      if (!armed || since_low > 1) begin
        resets = resets + 1;
      end
      armed = 1'b1;
      last_low = cycle;
    end

    previous_armed = was_armed;
    previous_load_valid = s_load_tvalid === 1'b1;
    previous_query_valid = s_query_tvalid === 1'b1;
    previous_committed = committed_now;
    previous_busy = busy_model;
    previous_error = error_model;
    previous_result_valid = m_result_tvalid === 1'b1;
    previous_result_ready = m_result_tready === 1'b1;
    previous_reset = rst_n !== 1'b1;
    previous_result_data = m_result_tdata;
    previous_result_user = m_result_tuser;
    cycle = cycle + 1;
  end

endmodule
