// Query pool

module fpi_pool #(
  parameter int POOL_ENTRIES = 24
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              ingress_valid,
  input  logic [15:0]       ingress_tag,
  input  logic [35:0]       ingress_coords,
  output logic              ingress_taken,
  output logic [4:0]        ingress_entry,

  input  logic [7:0]        handback_pending,
  input  logic [7:0][15:0]  handback_tag,
  input  logic [7:0][35:0]  handback_coords,
  input  logic [7:0][107:0] handback_best,
  input  logic [7:0]        handback_error,
  input  logic [7:0][2:0]   handback_depth,
  input  logic [7:0][5:0]   handback_path,
  output logic [7:0]        handback_taken,

  input  logic              new_valid,
  input  logic [4:0]        new_entry,
  input  logic              new_dispatch,
  input  logic [2:0]        new_tile,
  input  logic [5:0]        new_root,
  input  logic [2:0]        new_depth,
  input  logic [5:0]        new_path,

  input  logic              resume_valid,
  input  logic [4:0]        resume_entry,
  input  logic              resume_complete,
  input  logic              resume_dispatch,
  input  logic [2:0]        resume_tile,
  input  logic [5:0]        resume_root,
  input  logic [2:0]        resume_depth,
  input  logic [5:0]        resume_path,

  output logic              walk_valid,
  output logic [4:0]        walk_entry,
  output logic [35:0]       walk_coords,
  output logic [25:0]       walk_third,
  output logic [2:0]        walk_depth,
  output logic [5:0]        walk_path,
  output logic              walk_error,

  input  logic [7:0]        tile_ready,
  input  logic [7:0]        exchange_pending,
  input  logic [7:0]        forced_dispatch,
  input  logic              grant_normal,
  input  logic              exchange_settled,
  input  logic              void_spare,
  output logic [7:0]        waiting,
  output logic [7:0]        waiting_two,
  output logic              spare,
  output logic              picked_valid,
  output logic [2:0]        picked_tile,

  output logic              beat0_valid,
  output logic [2:0]        beat0_tile,
  output logic [63:0]       beat0_data,
  output logic              beat1_valid,
  output logic [2:0]        beat1_tile,
  output logic [63:0]       beat1_data,
  output logic              beat2_valid,
  output logic [2:0]        beat2_tile,
  output logic [44:0]       beat2_data,

  output logic              done_valid,
  input  logic              done_ready,
  output logic [15:0]       done_tag,
  output logic              done_error,
  output logic [107:0]      done_best,
  output logic              done_fire
);

  localparam int ENTRIES = POOL_ENTRIES;

  // entry state: none of the four bits set means the entry is in a walker
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] resume;
  logic [ENTRIES-1:0] dispatch;
  logic [ENTRIES-1:0] complete;

  logic [15:0]  entry_tag    [ENTRIES];
  logic [35:0]  entry_coords [ENTRIES];
  logic [107:0] entry_best   [ENTRIES];
  logic         entry_error  [ENTRIES];
  logic [2:0]   entry_tile   [ENTRIES];
  logic [5:0]   entry_root   [ENTRIES];
  logic [2:0]   entry_depth  [ENTRIES];
  logic [5:0]   entry_path   [ENTRIES];

  logic [4:0]   spare_count;
  logic         dispatch_spare;

  // hand-back write
  logic [7:0]         handback_grant;
  logic               handback_write;
  logic [15:0]        record_tag;
  logic [35:0]        record_coords;
  logic [107:0]       record_best;
  logic               record_error;
  logic [2:0]         record_depth;
  logic [5:0]         record_path;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_free;
  logic [ENTRIES-1:0] reversed_free;
  logic [ENTRIES-1:0] reversed_first;
  logic               two_free;
  logic [ENTRIES-1:0] allocate_handback;
  logic [ENTRIES-1:0] allocate_ingress;

  // walker results
  logic [ENTRIES-1:0] new_write;
  logic [ENTRIES-1:0] resume_write;

  // resume selection
  logic [ENTRIES-1:0] resume_grant;
  logic               resume_pick;
  logic [ENTRIES-1:0] walk_select;
  logic               walk_clk;
  logic [4:0]         read_entry;
  logic [35:0]        read_coords;
  logic [25:0]        read_third;
  logic [2:0]         read_depth;
  logic [5:0]         read_path;
  logic               read_error;

  // dispatch selection and beats
  logic [7:0][ENTRIES-1:0] tile_members;
  logic [7:0][ENTRIES-1:0] tile_candidate;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_grant;
  logic [7:0]         tile_grant;
  logic [ENTRIES-1:0] dispatch_grant;
  logic               dispatch_pick;
  logic [2:0]         dispatch_tile;
  logic [ENTRIES-1:0] picked;
  logic [7:0]         picked_tiles;
  logic [7:0]         tile_open;
  logic [15:0]        send_tag;
  logic [35:0]        send_coords;
  logic [107:0]       send_best;
  logic [5:0]         send_root;
  logic [2:0]         send_depth;
  logic [5:0]         send_path;
  logic [6:0]         send_heap;
  logic               beat1_clk;
  logic               beat2_clk;
  logic [44:0]        beat1_last;

  // completion order
  logic [4:0]         order       [ENTRIES];
  logic [4:0]         order_write;
  logic [4:0]         order_read;
  logic [5:0]         order_count;
  logic               order_push;
  logic               done_load;
  logic [4:0]         order_following;
  logic [4:0]         head_next;
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] done_pop;
  logic               done_clk;
  logic [15:0]        head_tag;
  logic               head_error;
  logic [107:0]       head_best;

  // Choose one finished hand-back and give it the lowest free entry
  fpi_round_robin #(.WIDTH(8)) u_handback_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(handback_pending),
    .advance(handback_write),
    .grant  (handback_grant)
  );

  fpi_first_one #(.WIDTH(ENTRIES)) u_lowest_free (
    .bits (free),
    .first(lowest_free)
  );

  assign handback_write = (|handback_pending) & (|free);
  assign handback_taken = handback_grant & {8{handback_write}};

  always_comb begin
    record_tag = '0;
    record_coords = '0;
    record_best = '0;
    record_error = 1'b0;
    record_depth = '0;
    record_path = '0;
    for (int tile = 0; tile < 8; tile++) begin
      if (handback_grant[tile]) begin
        record_tag = record_tag | handback_tag[tile];
        record_coords = record_coords | handback_coords[tile];
        record_best = record_best | handback_best[tile];
        record_error = record_error | handback_error[tile];
        record_depth = record_depth | handback_depth[tile];
        record_path = record_path | handback_path[tile];
      end
    end
  end

  // Give a new query the highest free entry, but only while another entry is
  // free for a hand-back and two spare entries are unclaimed, which leaves
  // room for a normal grant in the same cycle
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      reversed_free[entry] = free[ENTRIES - 1 - entry];
      highest_free[entry] = reversed_first[ENTRIES - 1 - entry];
    end
  end

  fpi_first_one #(.WIDTH(ENTRIES)) u_highest_free (
    .bits (reversed_free),
    .first(reversed_first)
  );

  assign two_free = |(free & ~lowest_free);
  assign ingress_taken = ingress_valid & two_free & (spare_count > 5'd1);
  assign allocate_handback = lowest_free & {ENTRIES{handback_write}};
  assign allocate_ingress = highest_free & {ENTRIES{ingress_taken}};

  always_comb begin
    ingress_entry = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (highest_free[entry]) begin
        ingress_entry = 5'(entry);
      end
    end
  end

  // Decode the walkers' write-backs
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      new_write[entry] = new_valid & (new_entry == 5'(entry));
      resume_write[entry] = resume_valid & (resume_entry == 5'(entry));
    end
  end

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    fpi_pool_entry u_entry (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .write_ingress  (allocate_ingress[entry]),
      .ingress_tag    (ingress_tag),
      .ingress_coords (ingress_coords),
      .write_handback (allocate_handback[entry]),
      .handback_tag   (record_tag),
      .handback_coords(record_coords),
      .handback_best  (record_best),
      .handback_error (record_error),
      .handback_depth (record_depth),
      .handback_path  (record_path),
      .write_new      (new_write[entry]),
      .new_tile       (new_tile),
      .new_root       (new_root),
      .new_depth      (new_depth),
      .new_path       (new_path),
      .write_resume   (resume_write[entry]),
      .resume_tile    (resume_tile),
      .resume_root    (resume_root),
      .resume_depth   (resume_depth),
      .resume_path    (resume_path),
      .tag            (entry_tag[entry]),
      .coords         (entry_coords[entry]),
      .best           (entry_best[entry]),
      .error          (entry_error[entry]),
      .tile           (entry_tile[entry]),
      .root           (entry_root[entry]),
      .depth          (entry_depth[entry]),
      .path           (entry_path[entry])
    );
  end

  // Pick an entry for the resume walker and read it out
  fpi_round_robin #(.WIDTH(ENTRIES)) u_resume_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(resume),
    .advance(resume_pick),
    .grant  (resume_grant)
  );

  assign resume_pick = |resume;

  // Register the pick, and read the entry in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_select <= '0;
    end else begin
      walk_select <= resume_grant & {ENTRIES{resume_pick}};
    end
  end

  fpi_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (|walk_select),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= |walk_select;
    end
  end

  always_comb begin
    read_entry = 5'd0;
    read_coords = '0;
    read_third = '0;
    read_depth = '0;
    read_path = '0;
    read_error = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (walk_select[entry]) begin
        read_entry = read_entry | 5'(entry);
        read_coords = read_coords | entry_coords[entry];
        read_third = read_third | entry_best[entry][107:82];
        read_depth = read_depth | entry_depth[entry];
        read_path = read_path | entry_path[entry];
        read_error = read_error | entry_error[entry];
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    walk_entry <= read_entry;
    walk_coords <= read_coords;
    walk_third <= read_third;
    walk_depth <= read_depth;
    walk_path <= read_path;
    walk_error <= read_error;
  end

  // Pick an entry whose tile has a credit and an idle transmitter. The link
  // control counts a pick from its register, a cycle late, so the tile of the
  // last pick waits for one cycle. In the cycle after a credit returns to a
  // tile with a pending exchange, every other tile is closed, so that the
  // exchanged record finds its entry free when its beat 2 lands.
  assign tile_open = tile_ready & ~picked_tiles;

  // The round-robin over all entries chooses the tile, and each tile's own round-robin over the entries that
  // wait for it chooses the entry. Dispatches to other tiles then cannot hold one entry back while later
  // entries for the same tile pass it.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = dispatch[entry] & tile_open[entry_tile[entry]];
    end
  end

  fpi_round_robin #(.WIDTH(ENTRIES)) u_dispatch_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(eligible),
    .advance(dispatch_pick),
    .grant  (eligible_grant)
  );

  assign dispatch_pick = |eligible;

  for (genvar tile = 0; tile < 8; tile++) begin : g_dispatch
    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        tile_members[tile][entry] = dispatch[entry] & (entry_tile[entry] == 3'(tile));
      end
    end

    assign tile_grant[tile] = |(eligible_grant & tile_members[tile]);

    fpi_round_robin #(.WIDTH(ENTRIES)) u_entry_arbiter (
      .clk    (clk),
      .reset  (reset),
      .request(tile_members[tile]),
      .advance(tile_grant[tile]),
      .grant  (tile_candidate[tile])
    );
  end

  always_comb begin
    dispatch_grant = '0;
    dispatch_tile = 3'd0;
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_grant[tile]) begin
        dispatch_grant = dispatch_grant | tile_candidate[tile];
        dispatch_tile = dispatch_tile | 3'(tile);
      end
    end
  end

  // Count the entries that wait for each tile, so that the hand-back grants read registers alone. A pick leaves
  // the count a cycle late, from the pick's register, and is taken off again at the output, which gives the
  // number of waiting entries in every cycle.
  for (genvar tile = 0; tile < 8; tile++) begin : g_waiting
    logic       new_join;
    logic       resume_join;
    logic       left;
    logic [4:0] count;

    assign new_join = new_valid & new_dispatch & (new_tile == 3'(tile));
    assign resume_join = resume_valid & resume_dispatch & (resume_tile == 3'(tile));
    assign left = picked_valid & (picked_tile == 3'(tile));

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 5'd0;
      end else begin
        count <= count + 5'(new_join) + 5'(resume_join) - 5'(left);
      end
    end

    assign waiting[tile] = count != 5'(left);
    assign waiting_two[tile] = count > 5'(left) + 5'd1;

    // Check the count against the entries' states
    waiting_count : assert property (@(posedge clk) disable iff (reset || scan_en) waiting[tile] == (|tile_members[tile]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      picked <= '0;
      picked_valid <= 1'b0;
      picked_tile <= 3'd0;
      picked_tiles <= '0;
    end else begin
      picked <= dispatch_grant & {ENTRIES{dispatch_pick}};
      picked_valid <= dispatch_pick;
      picked_tile <= dispatch_tile;
      picked_tiles <= (8'(dispatch_pick) << dispatch_tile) | ({8{|forced_dispatch}} & ~forced_dispatch);
    end
  end

  // Read the picked entry in the next cycle; its slot is free already, but
  // no allocation can write it before this edge
  always_comb begin
    send_tag = '0;
    send_coords = '0;
    send_best = '0;
    send_root = '0;
    send_depth = '0;
    send_path = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (picked[entry]) begin
        send_tag = send_tag | entry_tag[entry];
        send_coords = send_coords | entry_coords[entry];
        send_best = send_best | entry_best[entry];
        send_root = send_root | entry_root[entry];
        send_depth = send_depth | entry_depth[entry];
        send_path = send_path | entry_path[entry];
      end
    end
  end

  assign send_heap = (7'd1 << send_depth) | 7'({1'b0, send_path} >> (3'd6 - send_depth));

  // Send beat 0 at once and hold beats 1 and 2 for the next two cycles
  assign beat0_valid = picked_valid;
  assign beat0_tile = picked_tile;
  assign beat0_data = {send_heap[5:0], send_root, send_coords, send_tag};

  fpi_clock_gate u_beat1_gate (
    .clk        (clk),
    .enable     (picked_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
    end else begin
      beat1_valid <= picked_valid;
      beat2_valid <= beat1_valid;
    end
  end

  always_ff @(posedge beat1_clk) begin
    beat1_tile <= picked_tile;
    beat1_data <= {send_best[62:0], send_heap[6]};
    beat1_last <= send_best[107:63];
  end

  fpi_clock_gate u_beat2_gate (
    .clk        (clk),
    .enable     (beat1_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (beat2_clk)
  );

  always_ff @(posedge beat2_clk) begin
    beat2_tile <= beat1_tile;
    beat2_data <= beat1_last;
  end

  // Keep completed entries in the order they completed
  assign order_push = resume_valid & resume_complete;
  assign done_load = (order_count != 6'd0) & (~done_valid | done_ready);
  assign done_fire = done_valid & done_ready;
  assign order_following = (order_read == 5'(ENTRIES - 1)) ? 5'd0 : order_read + 5'd1;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= resume_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == 5'(ENTRIES - 1)) ? 5'd0 : order_write + 5'd1;
      end
      if (done_load) begin
        order_read <= order_following;
      end
      order_count <= order_count + 6'(order_push) - 6'(done_load);
    end
  end

  // Hold the oldest completed entry decoded, so that the result path's read
  // starts from a register
  always_comb begin
    if (order_count == 6'(done_load)) begin
      head_next = resume_entry;
    end else if (done_load) begin
      head_next = order[order_following];
    end else begin
      head_next = order[order_read];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_select[entry] <= (head_next == 5'(entry));
    end
  end

  // Hand the oldest completed entry to the result path
  always_comb begin
    head_tag = '0;
    head_error = 1'b0;
    head_best = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head_select[entry]) begin
        head_tag = head_tag | entry_tag[entry];
        head_error = head_error | entry_error[entry];
        head_best = head_best | entry_best[entry];
      end
    end
  end

  assign done_pop = head_select & {ENTRIES{done_load}};

  fpi_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (done_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else if (done_load) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge done_clk) begin
    done_tag <= head_tag;
    done_error <= head_error;
    done_best <= head_best;
  end

  // Move entries between states
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      resume <= '0;
      dispatch <= '0;
      complete <= '0;
    end else begin
      free <= (free & ~allocate_handback & ~allocate_ingress) | (dispatch_grant & {ENTRIES{dispatch_pick}}) | done_pop;
      resume <= (resume & ~(resume_grant & {ENTRIES{resume_pick}})) | allocate_handback | (new_write & {ENTRIES{~new_dispatch}}) | (resume_write & {ENTRIES{~resume_dispatch & ~resume_complete}});
      dispatch <= (dispatch & ~(dispatch_grant & {ENTRIES{dispatch_pick}})) | (new_write & {ENTRIES{new_dispatch}}) | (resume_write & {ENTRIES{resume_dispatch}});
      complete <= (complete & ~done_pop) | (resume_write & {ENTRIES{resume_complete}});
    end
  end

  // Count the entries that no hand-back has claimed. A normal grant and a new
  // query each take one, and a freed entry returns one, except a dispatch that
  // settles an exchange, whose entry goes to the hand-back that caused it. A
  // void follow-up grant gives back what it claimed.
  assign dispatch_spare = picked_valid & ~exchange_pending[picked_tile] & ~exchange_settled;

  assign spare = (spare_count != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_count <= 5'(ENTRIES);
    end else begin
      spare_count <= spare_count - 5'(grant_normal) - 5'(ingress_taken) + 5'(dispatch_spare) + 5'(done_load) + 5'(void_spare);
    end
  end

endmodule
