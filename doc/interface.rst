=====================
Agadir-FPI interfaces
=====================

Agadir-FPI takes coarse points, their features and a kd-tree over them on a 256-bit load stream, takes fine
points on a 64-bit query stream, and returns for each fine point the blended features of its three nearest
coarse points on a 256-bit result stream. Inside, the top (``fpi_top``) walks the upper tree and sends each
query to one of eight search tiles (``fpi_tile``, instances ``u_tile0`` to ``u_tile7``), which search the lower
subtrees held in their banks. This document gives everything that can be seen at the ports of both levels,
the formats, the arithmetic and the outcome wherever two requests meet. The design itself is described in
the specification (``doc/specification.rst``).

Timing is counted in cycles of ``clk``. The value of a signal in cycle n is the value that the rising edge at
the end of cycle n samples. A transfer on a stream happens in every cycle in which both ``tvalid`` and
``tready`` are high. Bit fields are written ``[msb:lsb]``, and every field is unsigned unless it says
otherwise.


Top ports
=========

Every port is synchronous to ``clk``. The budget is the time allowed outside the block, counted from the mean
clock arrival at the block's registers. It applies to the outputs of an interface as well as to its inputs,
and every minimum delay is 0. In mode ``shift`` every port has 3.0 ns outside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 45 20

   * - port
     - dir
     - width
     - function
     - budget in ``func``
   * - ``clk``
     - in
     - 1
     - ``core_clk`` (1.000 ns) in mode ``func``, ``scan_clk`` (10.0 ns) in mode ``shift``
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
     - 500 ps
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in ``func`` and at 1 in ``shift``
     - held
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
     - 500 ps
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs
     - 500 ps
   * - ``s_load_tvalid``
     - in
     - 1
     - load beat valid
     - 500 ps
   * - ``s_load_tready``
     - out
     - 1
     - load beat accepted
     - 500 ps
   * - ``s_load_tdata``
     - in
     - 256
     - load beat
     - 500 ps
   * - ``s_load_tlast``
     - in
     - 1
     - last beat of a load packet
     - 500 ps
   * - ``s_query_tvalid``
     - in
     - 1
     - query valid
     - 400 ps
   * - ``s_query_tready``
     - out
     - 1
     - query accepted
     - 400 ps
   * - ``s_query_tdata``
     - in
     - 64
     - query beat
     - 400 ps
   * - ``m_result_tvalid``
     - out
     - 1
     - result valid
     - 450 ps
   * - ``m_result_tready``
     - in
     - 1
     - result taken
     - 450 ps
   * - ``m_result_tdata``
     - out
     - 256
     - blended feature, 32 INT8 channels, 0 while ``m_result_tvalid`` is low
     - 450 ps
   * - ``m_result_tuser``
     - out
     - 17
     - query tag in bits [15:0], error bit 16, 0 while ``m_result_tvalid`` is low
     - 450 ps
   * - ``m_result_tlast``
     - out
     - 1
     - high with every result, since a result is one beat (low while ``m_result_tvalid`` is low)
     - 450 ps
   * - ``status_busy``
     - out
     - 1
     - a query is in flight or a load packet is open
     - 500 ps
   * - ``status_error``
     - out
     - 1
     - sticky error flag
     - 500 ps

The three streams follow AXI4-Stream. A source that raises ``tvalid`` must hold it, with its data unchanged,
until the transfer happens. The only exception is a reset of the block, which can drop ``m_result_tvalid``
and discard the result that it offered. In cycle a+1 of a reset (see `Reset`_), ``m_result_tdata``,
``m_result_tuser`` and ``m_result_tlast`` can carry a result that the reset discards, also one that was not
offered in cycle a.


Queries and results
===================

A query is one beat on the query stream.

============= =========================================
bits          field
============= =========================================
[11:0]        x
[23:12]       y
[35:24]       z
[51:36]       tag
[63:52]       zero, ignored
============= =========================================

A result is one beat on the result stream, with ``m_result_tlast`` high.

=============================== ========================================================
signal and bits                 field
=============================== ========================================================
``m_result_tdata[8c+7:8c]``     channel c (0 to 31), signed INT8 in two's complement
``m_result_tuser[15:0]``        tag of the query
``m_result_tuser[16]``          error bit
=============================== ========================================================

Every accepted query gives exactly one result. Results leave in the order in which their queries complete,
which is not the order of the queries, so you match them by tag. The block does not interpret tags. Two
queries with the same tag give two results with that tag, and only their order tells them apart. The
project's test cases therefore use unique tags.

A query's result depends only on the query and on the configuration that was committed when the query was
accepted. It never depends on timing, on other queries or on the order in which the tiles search.


Search result
=============

The block computes, for each query, the best three list: the three coarse points nearest to the query by
squared Euclidean distance d = (px-qx)^2 + (py-qy)^2 + (pz-qz)^2 (26 bits, exact), ordered by the pair
(distance, point index). The rules below fix which points the search finds, including for malformed trees,
so they are part of the interface.

A best three entry is 36 bits, ``{distance[25:0], index[9:0]}``. An empty entry has distance 26'h3FF_FFFF and
index 10'h3FF. No real point has that distance, because the largest real distance is 3 x 4095^2 = 50,307,075.
Empty entries sort after every real entry, and a new query starts with three empty entries. A subtree, upper
or lower, is pruned when its bound is strictly greater than the distance of entry 2 (the third best), so
nothing is pruned while entry 2 is empty.

Merging a fetched row replaces the list with the three smallest, by (distance, index), of the old three entries
and the row's valid points. Duplicate pairs are not removed.


Lower search in a tile
----------------------

The search starts at the root row of the dispatched record, with the record's best three list.

1. The tile fetches a row and merges its valid points (slots 0 to count-1) into the list.
2. If the row is a leaf (axis code 3), the tile pops its stack. Otherwise, with q the query's coordinate on the
   row's axis and s the row's split value, the near child is the left child when q < s and the right child
   otherwise. The tile pushes the far child's row with the bound (q-s)^2 and fetches the near child. The left
   child is the row's left child field and the right child is the row that follows this row (its address plus 1).
3. A pop removes the top stack entry. If its bound is greater than the distance of entry 2, the entry is dropped
   without a fetch and the tile pops again. Otherwise its row is fetched (step 1). The prune decision sees the
   list after every earlier row of the same search has been merged.
4. When the stack is empty at a pop, the search ends and the tile hands the record back.

The stack holds eight entries. A search keeps at most one entry for each interior row on its current path, so
a subtree of nine levels (a leaf eight rows below the root) fills the stack exactly, and only ten levels or more
can overflow it. A search also ends, with the error flag set, on the first of these exits:

============ =====================================================================================
exit         condition
============ =====================================================================================
overflow     a push while the stack already holds eight entries
fetch count  the search would fetch a 65th row (the root row counts, dropped pops do not)
child range  an interior row (axis 0, 1 or 2) has a left child above row 62, or is row 63 itself
============ =====================================================================================

An interior row 63 is an error because its right child would wrap to row 0. The row that triggers the overflow
or child range exit has been fetched and merged, so the list includes its points. The 65th row is never
fetched. The record is handed back with the list as it stands.


Upper walk in the top
---------------------

A query's position in the upper tree is the heap index of its current upper leaf. The root is heap index 1 at
depth 0, and node h has children 2h and 2h+1. A node at depth 6 (heap 64 to 127) is always a leaf, and a
shallower node is a leaf when its axis code is 3.

1. A new query walks from the root to a leaf, near child first. At each node the near child is the left child
   when the query's coordinate on the node's axis is below the split value, and the right child otherwise.
2. The query is dispatched to the tile and root row of the leaf's descriptor (see `Tree words`_). If the
   descriptor is not valid, the leaf is empty and counts as searched with no change to the list, and the walk
   resumes from it at once.
3. A query handed back resumes from its leaf L with its list B. For each ancestor A of L, from the deepest to
   the root, let c be the child of A on the path to L. If c is the near child of A and the far child's bound
   (q-s)^2, taken on A's axis and split, is at most the distance of B's entry 2, the walk descends into the far
   child, near child first, to a leaf, and dispatches there.
4. When no ancestor qualifies, the query is complete. A query handed back with its error flag is complete at
   once.


Weights and blend
-----------------

The weight unit and the blend follow this arithmetic bit for bit. ``recip(v)`` takes an unsigned v of 1 to 26
bits and gives (q, e).

.. code-block:: text

   e = position of the most significant one of v                  (0 to 25)
   n = v >> (e - 15)  if e >= 15,  else  v << (15 - e)             (2^15 <= n < 2^16)
   q = floor(2^31 / n)                                             (2^15 < q <= 2^16, 17 bits)
   so 1/v is about q * 2^-(16+e)

For a completed query with list B, where entry i is empty when its distance is 26'h3FF_FFFF and valid
otherwise:

.. code-block:: text

   d_i       = max(B[i].distance, 1)                 for valid i
   (q_i,e_i) = recip(d_i)                            for valid i
   E         = e_0
   u_i       = q_i >> (e_i - E)  for valid i, 0 for empty i             (17 bits)
   U         = u_0 + u_1 + u_2
   (qU,eU)   = recip(U)
   W_i       = (u_i * qU + 2^(eU-1)) >> eU   for i = 1, 2, 0 when entry i is empty
   W_0       = 65536 - W_1 - W_2                                         (17 bits, Q1.16)

   acc_c     = W_0 * f_0,c + W_1 * f_1,c + W_2 * f_2,c                   (signed)
   out_c     = (acc_c + 32768) >>> 16, saturated to [-128, 127]

f_i,c is channel c of the feature row of entry i's point, as a signed INT8, and 0 for an empty entry, whose
row is not read. The point index selects the feature row (see `FEATURE packets`_). The weights always sum to
exactly 65536, so the saturation only guards the format.

A list whose entry 0 is empty (possible only with an empty coarse set) has no neighbour. Its result has all
data bits 0 and the error bit set. A query that completes with its error flag has its data computed from its
list as it stands, by the same arithmetic, and the error bit set.

The following worked values can seed a unit test.

=================================== ======================== ==============================
distances                           weights W_0, W_1, W_2    comment
=================================== ======================== ==============================
100, 400, 900                       48149, 12037, 5350       features 100, -50, 127 give 75
0, 1, 2                             26215, 26214, 13107      both zero and one map to d = 1
5, 5, 5                             21846, 21845, 21845      W_0 takes the remainder
50307075, empty, empty              65536, 0, 0              one coarse point
=================================== ======================== ==============================


Load stream
===========

Software configures the block with packets on the load stream. A packet is a header beat followed by exactly N
payload beats, and ``s_load_tlast`` is high on its last beat (on the header when N = 0) and low on every other
beat.

=========== ================================================================================
bits        header field
=========== ================================================================================
[31:0]      marker, 32'h4650_494C
[39:32]     type
[47:40]     target (tile 0 to 7, or feature macro 0 to 3)
[55:48]     start (bank row 0 to 63, feature row 0 to 255, or tree beat 0 to 7)
[71:56]     payload beat count N
[255:72]    zero, ignored
=========== ================================================================================

========== ========== ================================== ==========================================================
type       name       N                                  payload beat i
========== ========== ================================== ==========================================================
8'h00      NOP        0                                  none
8'h01      BANK       1 to 64, start + N <= 64           row start+i of the bank of tile ``target``
8'h02      FEATURE    1 to 256, start + N <= 256         row start+i of feature macro ``target``
8'h03      TREE       1 to 8, start + N <= 8             tree words 16(start+i) to 16(start+i)+15
8'h04      BEGIN      0                                  none, opens a load
8'h05      COMMIT     0                                  none, commits the configuration
========== ========== ================================== ==========================================================

The target field must be 0 to 7 for BANK and 0 to 3 for FEATURE. It is ignored by the other types, and the
start field is ignored by NOP, BEGIN and COMMIT.


Bank rows
---------

A BANK payload beat is one row of a tile's 64x256 bank, and a row is one node of a lower subtree.

================================= ==================================================================
bits                              field
================================= ==================================================================
[46k+45:46k], k = 0 to 4          point slot k: x [11:0], y [23:12], z [35:24], index [45:36]
[232:230]                         point count (0 to 5), slots k >= count are ignored
[234:233]                         axis code, 0 = x, 1 = y, 2 = z, 3 = leaf
[246:235]                         split value
[252:247]                         left child row, the right child is this row plus 1
[255:253]                         zero, ignored
================================= ==================================================================

So slot k holds x in row bits [46k+11:46k], y in [46k+23:46k+12], z in [46k+35:46k+24] and the point index
in [46k+45:46k+36]. A count above 5 is treated as 5. Interior rows carry points too.


FEATURE packets
---------------

A FEATURE payload beat is the feature row of one coarse point, with channel c (signed INT8) in bits
[8c+7:8c]. Bits 9:8 of a point index select the feature macro and bits 7:0 the row.


Tree words
----------

The upper tree is 128 words of 16 bits. A TREE payload beat carries 16 consecutive words, word j of the beat in
bits [16j+15:16j]. Word 0 is ignored.

=================== ============================================================================
words               content
=================== ============================================================================
h = 1 to 63         split node h: axis code [1:0] (3 means this node is a leaf), split value
                    [13:2], bits [15:14] ignored
64 + s, s = 0 to 63 leaf descriptor slot s: valid [0], owning tile [3:1], root row [9:4],
                    bits [15:10] ignored
=================== ============================================================================

A leaf at heap index h and depth d (h from 2^d to 2^(d+1)-1) uses descriptor slot h x 2^(6-d) - 64. A depth-6
leaf uses its own slot, and a shallower leaf uses the slot of its leftmost depth-6 descendant. Depth-6 nodes
have no node word. Software, not the block, chooses which tile owns each leaf.


Configuration state
-------------------

The state that software sets, and the flags that govern loading, are listed below. The memories and the upper
tree are kept through a reset and have no defined value at power-up, so software writes every word and row
that a query can reach before its first COMMIT.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - state
     - size
     - written by
     - cleared by
   * - split nodes 1 to 63
     - 63 x 14 bits
     - TREE
     - kept through reset
   * - descriptor slots 0 to 63
     - 64 x 10 bits
     - TREE
     - kept through reset
   * - bank rows
     - 8 x 64 x 256 bits
     - BANK
     - kept through reset
   * - feature rows
     - 4 x 256 x 256 bits
     - FEATURE
     - kept through reset
   * - LOADING
     - 1 bit
     - set by a well-formed BEGIN
     - a fault, COMMIT, reset
   * - committed
     - 1 bit
     - set by COMMIT while LOADING
     - a valid load beat, reset
   * - ``status_error``
     - 1 bit
     - set by a load fault or a result with the error bit
     - a well-formed BEGIN, reset

BANK, FEATURE and TREE packets write whenever they are well formed, whether or not LOADING is set.


Loads and queries
-----------------

Loads and queries never overlap. One registered arbiter governs both streams.

* The first cycle in which ``s_load_tvalid`` is high while the configuration is committed clears the commit,
  whether or not the beat is taken in that cycle. Any beat clears it, a header or not.
* ``s_load_tready`` is high only while the configuration is not committed and the block is drained, with no
  query in the ingress, pool, walkers, tiles, weight unit, blend or result egress. A result that waits for
  ``m_result_tready`` keeps the block from draining.
* ``s_query_tready`` is high in cycle n only if, in cycle n-1, the configuration was committed,
  ``s_load_tvalid`` was low and ``s_query_tvalid`` was high. It can also be low for lack of room.
* When both streams become valid in the same cycle, the load wins. The query is not accepted, the commit is
  cleared, and the query waits for the next COMMIT.
* A query that was already valid in the cycle before the load beat may still be accepted in the load beat's
  first cycle. It is then served under the old configuration, and the load waits for it to drain.

You must not rely on a rate for ``s_load_tready``. The load unit can take a beat every cycle once it is open,
but it can also hold ``s_load_tready`` low at any time.

Software loads a frame as NOP (after a reset only), BEGIN, BANK, FEATURE and TREE packets in any order, then
COMMIT. Queries are accepted from the second cycle after the COMMIT beat at the earliest.


Load faults
-----------

A beat that should be a header is a fault when it lacks the marker, has an unknown type, has N or the target out
of range, or has ``s_load_tlast`` inconsistent with N. A payload beat is a fault when it carries
``s_load_tlast`` before the announced last beat, or when the announced last beat lacks it. A COMMIT while
LOADING is clear is a fault. On a fault:

* ``status_error`` is set and LOADING is cleared, so the configuration stays uncommitted until the next BEGIN
  and COMMIT,
* the faulty beat writes nothing, and rows or words that earlier beats of the same packet wrote stay written,
* the load unit discards beats up to and including the next beat with ``s_load_tlast``. If the faulty beat
  itself carries ``s_load_tlast``, the discard ends with it and the next beat is taken as a header.

After a reset the load unit is in RESYNC. It discards beats up to and including the next beat with
``s_load_tlast``, without setting ``status_error``, and then takes the next beat as a header. Software therefore
sends a one-beat NOP as its first packet after a reset. A BEGIN sent first would be consumed by RESYNC and has
to be sent again.


Status outputs
--------------

Both status outputs come from registers and follow the events that change them within two cycles.
``status_busy`` is high while any query is in flight (accepted and its result not yet taken), and while a load
packet is open (a beat without ``s_load_tlast`` has been taken, including beats that are discarded, and the
beat with ``s_load_tlast`` has not). ``status_error`` is sticky. It is set by a load fault, and by the transfer
of a result with its error bit, and it is cleared by reset and by a well-formed BEGIN. After the transfer of an
error result in cycle n, ``status_error`` is high from cycle n+2 unless a reset clears it first. Both outputs are
low from cycle a+2 of a reset (see `Reset`_) until new traffic sets them.


Search tile ports
=================

Each tile port is driven straight from a register or goes straight into one, so no combinational path crosses
the tile's boundary. In ``func`` each side of the boundary has half a cycle, so every tile port has 500 ps
outside the tile. In ``shift`` every tile port has 3.0 ns outside, as at the top. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, as at the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by the top's reset register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (tied to 0 in the RTL, driven by the chains once stitched)
   * - ``disp_valid``
     - in
     - 1
     - dispatch beat valid
   * - ``disp_first``
     - in
     - 1
     - the dispatch beat is beat 0 of a record
   * - ``disp_data``
     - in
     - 64
     - dispatch beat
   * - ``hb_request``
     - out
     - 1
     - a finished context asks to hand back
   * - ``hb_accept``
     - in
     - 1
     - one-cycle grant from the top for one whole record
   * - ``hb_valid``
     - out
     - 1
     - hand-back beat valid
   * - ``hb_first``
     - out
     - 1
     - the hand-back beat is beat 0 of a record, 0 while ``hb_valid`` is low
   * - ``hb_data``
     - out
     - 64
     - hand-back beat, 0 while ``hb_valid`` is low
   * - ``bank_read``
     - out
     - 1
     - bank read request
   * - ``bank_addr``
     - out
     - 6
     - bank row address, 0 while ``bank_read`` is low
   * - ``bank_row``
     - in
     - 256
     - bank read data

The tile holds ``CONTEXTS`` query contexts (8 by default, 6 to 10 allowed). The top instantiates it with the
default.


Query record
------------

A record of 192 bits, R[191:0], carries a query between the top and a tile as three 64-bit beats: beat 0 is
R[63:0], beat 1 is R[127:64] and beat 2 is R[191:128].

============ ===================================================================================
bits         field
============ ===================================================================================
R[15:0]      tag
R[27:16]     x
R[39:28]     y
R[51:40]     z
R[57:52]     root row of the lower subtree, in a dispatch (0 in a hand-back)
R[64:58]     heap index of the upper leaf (1 to 127)
R[100:65]    best entry 0 (nearest), ``{distance[25:0], index[9:0]}``
R[136:101]   best entry 1
R[172:137]   best entry 2 (third best)
R[173]       error flag (0 in a dispatch)
R[191:174]   zero
============ ===================================================================================

The list in a dispatched record is sorted and may already hold entries from earlier tiles. A tile ignores
R[173] and R[191:174] of a dispatch. It hands back the tag, coordinates and leaf index unchanged, with the
root row field 0, the list at the end of its search, the error flag of its own search, and zeros above.


Dispatch link
-------------

The top sends a record only while it holds a credit for the tile, as beats 0, 1 and 2 in three consecutive
cycles with ``disp_valid`` high and ``disp_first`` high on beat 0 alone. Records can follow each other with no
gap. The tile has no ready signal and always takes a record, because it has a free context for every credit.
A dispatch without a credit breaks the protocol, and the tile's behaviour is then not defined.

The tile counts beats. A beat with ``disp_first`` high always starts a new record and abandons one in progress.
An abandoned record takes no context. A beat with ``disp_first`` low is beat 1 or 2 when it follows beat 0 or 1
of a record in progress, and is dropped otherwise. The receiver tolerates idle cycles between beats, although the
top never makes them.


Hand-back link
--------------

A finished context raises ``hb_request`` and holds it. The top answers with ``hb_accept`` high for one cycle,
in a cycle A in which ``hb_request`` is high, when it can take one whole record.

========== ====================================================================================
cycle      tile behaviour
========== ====================================================================================
A          ``hb_accept`` high and ``hb_request`` high, the grant counts
A+1        ``hb_request`` still high (the tile has only registered the grant)
A+2        beat 0, with ``hb_valid`` and ``hb_first`` high and ``hb_request`` low
A+3        beat 1, ``hb_valid`` high
A+4        beat 2, ``hb_valid`` high, the context is freed
A+5        ``hb_request`` may be high again for another finished context
========== ====================================================================================

The freed context can take a dispatch beat 0 from cycle A+5.

The top takes all three beats without a stall and returns one credit on receiving beat 2. It never raises
``hb_accept`` to a tile again before it has received beat 2 of the record that it granted last, so it ignores
``hb_request`` in cycles A+1 to A+4. The tile ignores ``hb_accept`` in a cycle in which ``hb_request`` is low.
The dispatch and hand-back links of a tile are independent, and both can carry a beat in the same cycle.

The table above is release 1.1's link. ECO 1 (release 1.2) keeps it and adds a follow-up grant, with which a tile
that holds a further finished context sends it with one idle cycle after beat 2:

========== ====================================================================================
cycle      tile behaviour, ECO 1
========== ====================================================================================
A          ``hb_accept`` and ``hb_request`` high, the grant counts
A+1        ``hb_request`` still high
A+2        beat 0, ``hb_request`` low
A+3        beat 1
A+4        beat 2, the context is freed; a follow-up grant has ``hb_accept`` high here
A+5        ``hb_request`` high if another context waits, and then the follow-up grant counts
A+6        beat 0 of the follow-up record, which then runs as from A+2
========== ====================================================================================

The top may raise ``hb_accept`` in cycle A+4 without knowing whether another record waits. The tile takes that
grant if a context waits at the end of A+4, and then has ``hb_request`` high in A+5 and sends beats in A+6 to A+8.
Otherwise ``hb_request`` is low in A+5 and the grant is void. Cycle A+4 thus acts as the follow-up record's grant
cycle, although ``hb_request`` is low in it. ``hb_accept`` in cycles A+1 to A+3, or in the cycle after a follow-up
grant, breaks the protocol. Outside beats, ``hb_first`` and ``hb_data`` stay 0 as in release 1.1. The top's
receiver returns the credit when beat 0 arrives, and the pool takes every record in the cycle after beat 2
arrives, so that a follow-up's beat 0 finds the port register free.


Bank interface
--------------

The tile's request register drives ``bank_read`` and ``bank_addr``, and the top passes them to the tile's bank.
A request register loaded at edge E0 reaches the macro, which reads at edge E1, and the row is on ``bank_row``
in time for the tile's row register to take it at edge E2. Counted in cycles, when ``bank_read`` is high in cycle n,
``bank_row`` holds row ``bank_addr`` of cycle n during cycle n+1. The row enters the distance lanes in the
cycle after that. ``bank_read`` may be high in every cycle. The tile ignores ``bank_row`` in a cycle that does
not follow a read, and a bank model for the tile's testbench can leave it unchanged then.


Reset
=====

The block has one clock and one reset. The top registers ``rst_n`` once, drives every tile's ``rst_n`` from that
register, and keeps its own logic in reset for 4 more cycles after the register rises, so every tile has
cleared its link outputs before the top's link receivers run again. A reset:

* discards every query in flight, including records half sent on a link and results offered but not taken,
* clears the commit and LOADING, sets every credit back to ``CONTEXTS``, clears both status outputs, and puts the
  load unit into RESYNC,
* keeps the banks, the feature macros and the upper tree.

Let ``rst_n`` be low at the edges that end cycles a to b, and high from cycle b+1.

============== =======================================================================================
cycles         top
============== =======================================================================================
a              the block runs normally, and a transfer in this cycle is discarded with the rest
a+1 to b+1     reset register low, tiles in reset from cycle a+2 to b+2
a+1 to b+5     top logic in reset, ``s_load_tready``, ``s_query_tready`` and ``m_result_tvalid`` low
b+6 or b+7     ``s_load_tready`` rises, and the load unit is in RESYNC
============== =======================================================================================

No port of the top accepts a transfer while the top's logic is in reset. Because the top's handshake outputs
must already be low in cycle a+1, they follow ``rst_n`` or a register of ``rst_n`` directly, and not only the top's
internal reset.
``s_query_tready`` stays low until a COMMIT. A one-cycle reset (a = b) has the same effect as a longer one.

A tile standing alone sees the same rules one cycle earlier, since its reset register follows its own pin.

============== =======================================================================================
cycles         tile
============== =======================================================================================
a+1 to b+1     tile logic in reset, dispatch beats and ``hb_accept`` from cycles a to b+1 are dropped
a+2 to b+2     ``hb_request``, ``hb_valid`` and ``bank_read`` low (in cycle a+1 they still carry normal
               traffic, because every tile output comes straight from a register)
b+2            the first cycle in which a dispatch beat 0 is taken
============== =======================================================================================

A reset in the middle of a load packet leaves the rows and words of every beat taken before cycle a. The load
unit then discards the rest of the packet up to its ``s_load_tlast`` beat, or, if the source restarts with a new
packet, that packet up to its last beat. A reset in the middle of a link transfer loses the record on both
sides.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - load beat and query in the same cycle
     - The load wins when both become valid in the same cycle (see `Loads and queries`_). A query that was valid
       one cycle earlier may be accepted and is served under the old configuration.
   * - load write and tile read on one bank
     - Cannot occur, because loads are accepted only when the block is drained. The bank wrapper gives a load
       write priority over a tile read.
   * - hand-back with a full pool
     - The top grants ``hb_accept`` to tile t only as an exchange with a pool entry that waits for tile t. That
       entry is dispatched with the credit that the hand-back returns, and the hand-back takes its pool entry.
       Without such an entry, tile t keeps ``hb_request`` high and waits. In ECO 1 the credit returns with beat
       0, the entry is dispatched in the next cycle ahead of the round-robin, and a second exchange for a follow-up
       needs a second waiting entry.
   * - follow-up grant and normal grant in one cycle (ECO 1)
     - The follow-up wins, and the round-robin over normal requests keeps its turn.
   * - forced dispatch and other tiles' entries in one cycle (ECO 1)
     - Every other tile is closed for that cycle, so the round-robin picks an entry that waits for the forced tile.
   * - a dispatch of tile t's last waiting entry in the cycle of an exchange grant for tile t
     - The link control reads the pick a cycle later, so the pick settles that exchange and its entry goes to the
       exchanged record, not to the spare count.
   * - hand-backs and new queries for one free pool entry
     - Hand-backs win. A new query waits in the ingress while a received hand-back waits for an entry.
   * - several hand-backs for one free pool entry
     - The order is free, because a query's result does not depend on when it is searched.
   * - two walkers wanting the same tile in one cycle
     - Both walks are kept in their pool entries, and the dispatch link takes one record at a time. The order is
       free, for the same reason.
   * - several entries waiting for one tile
     - The order is free, provided no entry waits for ever while later ones pass it.
   * - two walkers and one pool entry
     - Cannot occur. A walker reads and writes back only the entry that it walks, and new queries and resumes
       are different entries.
   * - three neighbours' feature reads on one macro
     - The reads are made one a cycle, in any order. The result is the same.
   * - dispatch and hand-back on one tile in one cycle
     - Both proceed, since the links are independent.
   * - result order
     - Completion order, matched by tag.
   * - duplicate tags
     - Not interpreted. Each query still gives one result.
   * - reset in a packet or a link transfer
     - See `Reset`_.
   * - result held off by ``m_result_tready``
     - The block stalls without losing a result. The pool fills, the query ingress closes and tiles wait to hand
       back. It resumes when the result is taken.

The top asserts that no credit count exceeds ``CONTEXTS`` and that every accepted query returns exactly one
result. A testbench checks both as well.


Test mode
=========

In mode ``shift`` the chip's clock controller gives ``clk`` the 100 MHz test clock and holds ``scan_en`` at 1.
Each tile has eight chains. The top has 32, and top chain c runs through tile t = c / 4 (integer division) and
that tile's chains 2k and 2k+1, where k = c mod 4. The RTL connects them as follows.

.. code-block:: text

   u_tile<t>.scan_in[2k]   = scan_in[c]
   u_tile<t>.scan_in[2k+1] = u_tile<t>.scan_out[2k]
   scan_out[c]             = u_tile<t>.scan_out[2k+1]

The top's own flops join chain c in the layout, between the tile's ``scan_out[2k+1]`` and ``scan_out[c]``.
The chain enters the tile's two chains from ``scan_in[c]`` as above, passes them and then its share of the top's
flops, and ends at two flops of the top beside ``scan_out[c]``. The chain lengths therefore come from the
layout's stitching.

SRAM chip enables are held off while ``scan_en`` is high. The stream outputs toggle during shift and mean nothing,
and the capture cycles of a test can write the memories, so after a scan test you must reset the block and load
every bank, feature row and tree word again.


Case files for the testbenches
==============================

The reference model writes the cases. Every case folder holds a one-line ``README`` with the command that made
it. Numbers are hexadecimal, one value a line, with the most significant digit first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``tests/cases/top/NAME/``
     - content
   * - ``count.hex``
     - three lines of 8 digits: load beats, queries, results
   * - ``load.hex``
     - one line a load beat, 65 digits, ``{tlast, tdata[255:0]}`` with ``tlast`` in the top digit
   * - ``query.hex``
     - one line a query beat, 16 digits
   * - ``expect.hex``
     - one line a result in query order, 69 digits, ``{error, tag[15:0], data[255:0]}``
   * - ``visits.hex``
     - in the wait cases only, one line a query in query order, the model's count of its upper-leaf visits

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``tests/cases/tile/NAME/``
     - content
   * - ``count.hex``
     - two lines of 8 digits: records to dispatch, expected hand-backs
   * - ``bank.hex``
     - 64 lines of 64 digits, bank rows 0 to 63
   * - ``disp.hex``
     - one line a dispatched record, 48 digits, R[191:0]
   * - ``expect.hex``
     - one line an expected hand-back record, in the order of ``disp.hex``

Tags are unique within a case, so a testbench matches results and hand-backs by tag.
