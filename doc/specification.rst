========================
Agadir-FPI specification
========================

Agadir-FPI is the feature-propagation interpolation unit of an automotive point-cloud segmentation accelerator.
For every point of a fine level it finds the three nearest points of a coarse level, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. The accelerator has one such
unit. It is built in ASAP7 at 1.0 GHz as two levels: the search tile ``fpi_tile``, hardened once and placed eight
times, and the top ``fpi_top``, which holds the upper tree, the query pool, the weight and blend units and all
twelve SRAM macros. The design follows the two-level tree and the leaf-owned search units of Tigris (MICRO 2019),
sections "Two-Stage KD-Tree" and "Hardware Architecture".

The ports, formats, exact arithmetic and every rule that a testbench checks are given once, in the interface
document (``doc/interface.rst``). This document explains how the design meets them, derives its sizes and
margins, and lists how it is verified. Integration notes for the chip team are in ``doc/integration.rst``, and
the review of the architecture is in ``doc/design_review.rst``.


Function
========

Software builds a kd-tree over up to 1,024 coarse points, each with 12-bit x, y and z and a 10-bit point index,
and loads it with the points' features on the 256-bit load stream. It then commits the configuration, and the
sampling stage sends fine points on the 64-bit query stream, each with a 16-bit tag. For each query the unit
returns one beat on the 256-bit result stream: the 32 blended channels, the tag and an error bit. A frame ends
when software starts the next load, which waits until every query of the frame has left.

The sustained rate is one result every 5 cycles with 8 contexts a tile, and it scales as 8/``CONTEXTS`` for
another context count.


Data structures
===============

The tree has two levels. The upper tree is a complete binary tree of six levels of splits held in flops at the
top. Its 63 split nodes carry an axis code and a 12-bit split value. Axis code 3 marks a node that is itself a
leaf, which lets software use fewer splits for small coarse sets. Each upper leaf owns a lower subtree, and 64
descriptor slots give each leaf its owning tile and the row of its subtree's root in that tile's bank. A leaf
above depth 6 uses the slot of its leftmost depth-6 descendant, so every leaf has exactly one slot.

Software's tree builder, which the reference model in ``model/`` contains, splits on the axis of largest spread,
chooses an upper depth near log2(N/16) and at least 3, and keeps every lower subtree at most eight levels deep. It
gives the leaf at heap index h to tile h mod 8, the leaf-to-unit mapping of Tigris (MICRO 2019), section
"Hardware Architecture". The eight leaves under each depth-3 node then belong to eight different tiles, which
spreads a spatially ordered query stream over all tiles. A folded mapping, (h XOR (h >> 3)) mod 8, was tried in
the model's rate estimate and gained nothing on any stream (see the design review, row S3). The hardware only
reads descriptors, so the mapping is software's choice.

Each tile's 64x256 bank holds the lower subtrees of the leaves that the tile owns. A row is one node with up to
five points, an axis code, a split value and its left child's row. The right child is the row that follows the node's own row. Interior
nodes carry points too, so a bank holds up to 320 points. The feature store is four 256x256 macros, and a point's
index selects its macro (bits 9:8) and row (bits 7:0).


Search
======

Distances are squared Euclidean distances of 26 bits. Each query keeps a best three list ordered by the pair
(distance, point index), so the result does not depend on the order in which nodes are visited. A subtree is
pruned only when its bound is strictly greater than the third-best distance, and the bound of a far child is the
squared distance from the query to the split plane.

1. The top walks the upper tree from the root, near child first, to a leaf, and dispatches the query to the
   tile that owns the leaf, with the leaf's root row.
2. The tile descends the lower subtree, near child first, and pushes each far child with its bound on the
   query's stack. It tests every fetched row in five distance lanes and merges the row into the list.
3. At a lower leaf the tile pops the stack. An entry whose bound exceeds the third-best distance is dropped in
   one cycle. When the stack is empty, the tile hands the query back to the top with its list.
4. The top resumes the upper walk from the last leaf. It finds the deepest ancestor at which the query took the
   near child and whose far child is not pruned, descends that far child, near child first, and dispatches
   again. When no such ancestor is left, the query is complete and goes to the weight unit.

The hardware never trusts the banks. A search ends with an error flag on a stack overflow, on a 65th row fetch,
or on an interior row that would lead outside the bank, and the query then completes at once with its result's
error bit set. The exact rules, the empty list entries and the arithmetic of the weights are in the interface
document, sections "Search result" and "Weights and blend".


Search tile
===========

A tile holds ``CONTEXTS`` query contexts (planned 8, allowed 6 to 10) and runs one search step a cycle, taking
turns among its contexts to cover the latency of its dependent row fetches. Every tile port comes straight from
a register or goes straight into one.

=========================== ===========================================================================
unit                        function
=========================== ===========================================================================
dispatch link               assembles three 64-bit beats into a record and writes a free context
hand-back link              raises ``hb_request`` for a finished context and sends its record on a grant
context table               ``CONTEXTS`` records of tag, coordinates, best three list, leaf index,
                            eight-entry stack and state
scheduler and prune         one fetch or one pop decision a cycle, round-robin over ready contexts,
                            with a 26-bit prune comparator for each context
fetch port                  request register to the bank, row register from the bank
distance lanes              five lanes of subtract and absolute value, square and three-term sum
best three merge            eight candidates to three by (distance, index), written back to the context
=========================== ===========================================================================

A context holds about 440 bits: the tag (16), coordinates (36), leaf index (7), best three list (108), stack
(eight entries of a 6-bit row and a 26-bit bound, 256) and about 20 bits of stack pointer, fetch count, current
row and state. Each context has its own clock gate, which the scheduler opens only when that context changes.

The scheduler looks at every ready context each cycle and serves one of them in turn. A context is ready when it
has a row to fetch, or when it has merged its last row and has a stack entry to pop. A pop compares the stack
top's bound with the context's third-best distance in one cycle. An entry that is pruned costs that cycle and no
fetch, and an entry that is kept issues its fetch in the same decision. Because a context has at most one row in
flight, every prune sees the list after all of the context's earlier rows have been merged.

The fetch port loads its request register (edge E0), the bank at the top reads at the next edge (E1), and the
row register takes the row at the edge after (E2). The row enters the distance lanes in the following cycle, so
a fetch reaches the lanes three cycles after its request, against the architectural bound of five. The two
spare cycles are kept for a register stage on each side of the boundary, should a real memory be slower than
the abstract model (see `Bank fetch timing`_). After the lanes and the merge, the context is ready again, about
eight cycles after its request. Eight contexts therefore keep the scheduler issuing about one fetch a cycle.

Each lane tests one of the row's five point slots, and slots beyond the row's count give no candidate. The merge
sorts the five candidates with the context's three entries by (distance, index) and keeps three. The row's axis,
split and left child decide the next step while the lanes run, and they also raise the overflow and child range
exits.


Top
===

============================ =====================================================================================
unit                         function
============================ =====================================================================================
reset register and stretch   registers ``rst_n`` once, drives the tiles' resets, and holds the top in reset 4
                             cycles longer
load unit                    decodes load packets and writes bank rows, feature rows and tree words
query ingress and arbiter    takes queries into the pool, and shares one registered arbiter with the load unit
upper tree and walkers       63 nodes and 64 descriptors in flops, one walker for new queries and one for
                             resumes, each starting one walk a cycle
query pool                   24 records (``POOL_ENTRIES``), per-tile credits, dispatch and hand-back control
bank ports                   eight 64x256 bank wrappers, load writes multiplexed with tile reads
weight unit                  reciprocals of the three distances, normalization, three weights
feature store and blend      four 256x256 wrappers, up to three reads a result, eight channels a cycle from each
                             neighbour
result egress                256-bit result register with the tag and error bit
============================ =====================================================================================

The load unit checks each header's marker, type, count, target and ``tlast``, and sends payload beats down a
256-bit load bus that runs the length of the spine with a register stage in each tile column. Bank rows go to
the bank wrappers, feature rows to the feature wrappers at the east end, and tree beats to the upper tree's
flops. Loads only start once the unit has drained, so a load write never meets a tile's read.

The query ingress and the load unit share one registered arbiter. A valid load beat clears the commit and closes
the query ingress, and the load wins when both streams become valid in the same cycle. Queries open again only
after a COMMIT, which needs a BEGIN since the last reset or fault.

The two walkers share the upper tree's flops. The new-query walker descends from the root. The resume walker
evaluates, for every ancestor of a query's leaf at once, whether the query took the near child there and whether
the far child's bound passes, picks the deepest that does, and descends from its far child. Each walker is
pipelined to start one walk a cycle. A walk that reaches an empty leaf (descriptor not valid) goes back to the
resume walker without a dispatch.

A pool entry holds one query that is not inside a tile: waiting for a walk, waiting to be dispatched to a tile,
or complete and waiting for the weight unit. The pool dispatches an entry only when it holds a credit for the
entry's tile. Each tile has a credit counter that starts at ``CONTEXTS``, falls on a dispatch and rises on the last
beat of a hand-back. Hand-backs take free pool entries ahead of new queries. When the pool is full, the top grants
a hand-back from tile t only as an exchange. An entry that waits for tile t is dispatched with the credit that the
hand-back returns, and the handed-back record, held meanwhile in the receive register of tile t's link, takes the
freed entry. The pool always makes progress, because every lower search ends in a hand-back, each walk moves the
query's leaf forward in depth-first order, and complete queries leave for the weight unit.

The weight unit forms the four reciprocals of a result (three distances and their sum) with the normalization of
the interface document. The feature store reads the rows of the three neighbours. Reads that fall on one macro
are made one a cycle, and the three rows are held in registers so that the next result's reads overlap the
current blend. The blend multiplies eight channels a cycle from each neighbour by their weights, so its floor is
four cycles a result. The result egress holds up to three results with their tags until
``m_result_tready``, because a registered admission decision at one result every four cycles needs three slots.
Results leave in completion order.


Clocks, modes and test
======================

The block has one clock input, ``clk``, at both levels. In mode ``func`` it carries ``core_clk`` at 1.000 ns. In
mode ``shift`` the chip's clock controller puts the 100 MHz tester clock ``scan_clk`` (10.0 ns) on the same port
and holds ``scan_en`` at 1. The block has no clock mux, and the two clocks are never live together. Skew is held to
80 ps within a tile and 100 ps across the block. The SRAM clock pins hang on the register tree, so that each bank
is clocked together with the tile registers that it serves.

Reset is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The top registers
``rst_n`` once and drives every tile's ``rst_n`` from that register. The top's own logic stays in reset for 4 more
cycles, so that each tile has cleared its link outputs before the top's link receivers run again. The interface
document, section "Reset", gives the cycles.

Clock gates sit at every context, pipeline stage group and configuration register group, behind the wrapper
``fpi_clock_gate``. It instantiates the kit's ICG cell with its test enable on ``scan_en`` and ORs the level's
registered reset into the enable, so every gated register sees clock edges while reset is asserted. The upper
tree's registers, which a reset keeps, are the only ones whose gates have no reset term.

Full scan uses ASAP7's SDFH flops, swapped in after the floorplan and stitched by location after the first global
placement. Each tile has eight chains. Each of the top's 32 chains runs through two chains of one tile (top chain c
through chains 2k and 2k+1 of tile c/4, with k = c mod 4) and a share of the top's own flops. With about 4,500
flops a tile and 11,000 at the top, a tile chain holds about 560 flops and a top chain about 1,470, so a pattern
shifts in about 15 us at 100 MHz. SRAM chip enables are held off while ``scan_en`` is high.

The flow reads one SDC for each level with ``scan_en`` left free, so that the shift paths behind clock gates are
timed and repaired for hold at the core clock. Only the sign-off modes hold ``scan_en`` by case analysis, because
the timer passes no clock edge through a gate whose test enable is held at 1. A project timing script checks
those shift paths again on the final extracted databases.


Floorplan
=========

The tiles stand in two rows of four that run west to east, with the spine between them. Tiles 0 to 3 form the
south row and tiles 4 to 7 the north row, numbered from the west. Each tile is a 1.5:1 rectangle lying along the
spine, with every pin on its spine-facing edge. The north row's tiles are mirrored about the horizontal axis, so
the one tile abstract serves both rows. Channels between tiles are at most 12 um.

The spine holds, in each tile column, the two banks of that column's tiles. Each bank sits at the spine edge
that faces its own tile. A bank's 521 signal pins lie on one vertical edge on M4, with the read data at one end.
The banks are never rotated, because the M4 pins would then leave in the wrong routing direction. The two banks
of a column stand pin edge to pin edge around a shared vertical channel. The south tile's bank stands west of the
channel, mirrored about the vertical axis (pins east, read data at its south end). The north tile's bank stands
east of it, mirrored about the horizontal axis (pins west, read data at its north end). The channel lies at the
middle of the tile column, and each tile's bank pins sit on its edge directly over the channel. The rest of the
tile's pins spread along the rest of its edge.

The query ingress, the load unit and the reset register sit at the spine's west end beside the input ports. The
upper tree, the walkers and the pool sit at the spine's center over tile columns 1 and 2, at an equal distance
from the eight tiles. The spine widens at its east end to the die's full height. There the four feature macros
stand in two columns of two, with their pin edges facing each other across a strip that holds the weight unit
and the blend. The two macros of each column lie against the north and south die edges, and the result egress
sits in the gap between the eastern pair, against the east edge.

Tiles route on M1 to M6 and the top on M1 to M7. One third of each tile's M6 tracks, a band along its
spine-facing edge, is left to the top. The tile keeps its base M6 strap pitch in the band and adds no M6 there.
The dispatch and hand-back links of each outer tile (0, 3, 4 and 7) run in that band over the inner tile of its
row. The completed-query bus from the pool to the weight unit, the query bus from the west end to the pool and
the load bus run along the spine on M5 to M7 over the banks.

================================ ================================================================
pins                             place
================================ ================================================================
load and query streams           west edge, at the spine
``clk``, ``rst_n``, ``scan_en``  west edge, at the spine
``scan_in``                      west edge
result stream, status            east edge, at the result egress
``scan_out``                     east edge
tile bank pins                   spine-facing edge over the bank channel, on M3 and M5
other tile pins                  spine-facing edge, the rest of it
================================ ================================================================


Power grid and bumps
====================

The tile's grid has M1 rails, M5 and M6 straps at a 5.4 um pitch, and its supply pins on M6. Over the distance
lanes it adds M5 straps halfway between the base ones, and it adds M6 straps only outside the band. The top adds M7
straps over the whole die, at most 10 um apart for each rail over the tiles, which land on the tiles' M6 pins, and
M8 and M9 meshes fed by a bump array at 50 um pitch with VDD and VSS alternating in a checkerboard. The banks and
the feature macros take their supplies from their M4 pins through M5 straps of the top.

The static IR limit is 3% of supply per rail at 1.25 times the power-virus power. Static drop is linear in load
current, so the limit at the power-virus power itself is 3.0/1.25 = 2.4%. It is shared as 0.8% inside the tile and
1.6% in the top, because the two drops add. The top's share runs from the bumps to the points where its M7 straps
land on the tiles' M6 pins, and to the top's own cells. The tile's analysis feeds it only at those landing points,
so the tile's M6 between landings is counted in the tile's share. The IR analysis feeds each rail only at its own
bumps, and counts 2.0 mW for each bank and 3.5 mW for each feature macro.


Sizes and margins
=================

Every figure here is an estimate until the first synthesis and placement, which correct it. Figures that rest on
the SRAM macros' timing come from an abstract model with a typical view only, so they stay estimates.


Tile outline
------------

A tile holds about 4,500 flops: eight contexts of about 440 bits, plus the row, lane and link registers. At the
scan flop's 0.3645 um2 (1.35 x 0.27 um) they take about 1,640 um2. An average of 0.076 um2 is taken for the
other 22,500 of the 27,000 cells in the architecture plan, about 1,710 um2.

=========================================== ====================
quantity                                    value
=========================================== ====================
cell area                                   about 3,350 um2
area at 58% starting utilization            about 5,780 um2
outline at 1.5:1                            about 93 x 62 um
standard-cell rows of 0.27 um               about 230
=========================================== ====================

The first synthesis at ``CONTEXTS`` = 8 gives the real cell area, and the outline is then derived again from it at
58%. ``CONTEXTS`` is set within 6 to 10 to come nearest the planned 27,000 cells a tile.


Spine and die
-------------

A bank is 33.25 x 46.8 um and a feature macro 33.25 x 84.0 um. The spine is about 90 um tall, so that each bank
leaves a pocket of about 33 x 43 um on its side away from its tile. Over tile columns 1 and 2 the spine then has
about 8,000 um2 beside the four banks, their channels and halos, against about 4,800 um2 of upper tree, pool and
walkers, which is about 60% density.

The tile's 263 bank pins (256 row, 6 address, 1 read) need 12.6 um of edge at the M5 pitch of 0.048 um, and the
bank's 256 read-data wires turn from its M4 pins onto vertical tracks in the channel. The channel is therefore
planned at about 14 um, within the 10 to 15 um allowed, and the pins use M3 and M5.

========================================== ================================================
dimension                                  derivation
========================================== ================================================
die height, about 215 um                   two tiles of 62 um and a spine of 90 um
tile section width, about 410 um           four tiles of 93 um and three channels of 12 um
east end width, about 110 um               two macro columns of 33.25 um, a 30 um strip, halos
die, about 520 x 215 um                    the two sections side by side
feature macro column, 168 um of 215 um     leaves about 45 um for halos and the egress gap
========================================== ================================================


M6 band and link wires
----------------------

The M6 pitch in the ASAP7 technology LEF is 0.064 um. A third of a 62 um tile is a band of about 20.7 um, which
holds 323 M6 tracks. The tile's base M6 straps, a 0.288 um pair every 5.4 um, take about 12 tracks in every 84,
which leaves about 280. With the router's usual capacity reduction of a quarter, about 210 tracks remain.

An outer tile's link to the center needs 66 dispatch wires (``disp_valid``, ``disp_first`` and 64 data) and 68
hand-back wires (``hb_request``, ``hb_accept``, ``hb_valid``, ``hb_first`` and 64 data), 134 together. With
``rst_n``, ``scan_en`` and the 16 scan wires it comes to about 152, which leaves about 58 tracks (28%) spare in the
band over the inner tile.


Bank fetch timing
-----------------

A fetch crosses the tile boundary twice, and each crossing gives each side half a cycle. The macro's view gives
a clock-to-output delay of 218 ps and a setup and hold of 50 ps at every input. Sign-off derates a macro with
only a typical view by 10%.

================================================ ============ ============
path outside the tile (500 ps)                   request      read data
================================================ ============ ============
setup uncertainty                                30 ps        30 ps
macro setup, derated                             55 ps        -
macro clock-to-output, derated                   -            240 ps
left for wires, the write mux and clock skew     415 ps       230 ps
================================================ ============ ============

Inside the tile, the request register drives its pins and the row pins feed the row register directly, so the
tile's 500 ps on each path hold a flop's clock-to-output or setup and a short wire. The read data travels about
15 to 30 um from the bank's pins to the tile's edge, so the 230 ps left outside is ample at the typical figures.
If a real memory were half again as slow at SS, the read-data path would run out of budget. The two spare cycles of
the five-cycle bound then allow a register stage at the top, at the cost of one cycle on ``bank_row``.

The macro's 50 ps hold applies at every corner. The request and write-data registers sit close to the macro
pins, so most of the 264 inputs of a bank and of a feature macro will need a few hold buffers each. At three an
input that is about 9,500 cells for the twelve macros. They are added after synthesis, so they do not count
against the synthesized cell limit, but they need room near the pin edges in the bank channels and the feature
strip.


IR budget
---------

At the typical supply of 0.7 V, the 2.4% at the power-virus power is 16.8 mV for each rail, 5.6 mV in the tile and
11.2 mV in the top. The M6 drop between two M7 landings grows with the square of their spacing. The review of
the architecture plan found 5.8 mV along a 0.288 um M6 strap between landings 40 um apart, for a tile of 15 mW
(an estimate). At 10 um apart the same strap drops 5.8/16, about 0.4 mV, which leaves about 5.2 mV of the
tile's share for its rails, M5 and vias.

With 15 mW a tile, 2.0 mW a bank and 3.5 mW a feature macro, the tiles and macros draw about 150 mW before the
top's own logic, about 0.21 A at 0.7 V. A die of about 520 x 215 um holds about 10 x 4 bump sites at 50 um, 20 for
each rail, so each VDD bump carries about 11 mA plus the top's share.


Rate
----

No run of the model's cycle-approximate estimate is recorded yet, so the figures below are those of the
architecture plan and its review.

Each result costs one walk more than the upper leaves that it visits, one from the root and one resume after each
visit. Software models of this search on 1,024 points gave 3.2 to 3.8 visits a query, so 4.2 to 4.8 walks a result.
One walker alone would then need 4.2 to 4.8 cycles a result, too close to 5. With two walkers the new-query walker
starts 1 walk a result and the resume walker 3.2 to 3.8, which at one result every 5 cycles loads them to 20% and
64 to 76%.

The pool is sized by Little's law. The unit makes about 0.9 walks a cycle, and a query stays about 20 cycles in the
pool for each walk (waiting for its walk, the walk, waiting for a credit and the three-beat dispatch), so about 18
entries are in use on average. ``POOL_ENTRIES`` = 24 leaves a quarter in reserve.

The tiles make 3.2 to 3.8 visits every 5 cycles, 0.08 to 0.095 a tile and cycle when the mapping spreads them
evenly. A visit to a subtree of about 16 points takes about seven scheduler decisions with its pops, so a tile's
scheduler is busy about two thirds of the time. With 8 contexts, Little's law allows a context about 84 cycles a
visit.

The blend's floor is 4 cycles a result. The target scales as 5 x 8/``CONTEXTS``, so it is 4.44 cycles at 9 contexts
and 4.0 at 10, which equals the floor. A context count above 8 therefore leaves no margin for the rate.


Verification
============

The specification and the reference model come first. The model in ``model/`` contains the tree builder, the
bit-exact search, weights and blend, and the case generator, and it writes the cases in ``tests/cases/`` that the
testbenches read. The top testbench is written from the interface document by someone other than the RTL's
author. It is self-checking against the model's cases, has a watchdog, and ends in BENCH PASS. Each bench has at
most twelve runs, under 40 s together in Verilator.

====================== =======================================================================================
top run                content
====================== =======================================================================================
workload               at least 2,048 queries on 1,024 coarse points in a spatially ordered scan, printing
                       ``FIGURE cycles_per_result`` and ``FIGURE contexts`` (the only run that prints them)
virus                  at least 2,000 cycles with every tile fetching every cycle, all contexts live, query
                       coordinates toggling in every lane and the weight unit busy, for power
reset                  the reset alone, in mid-traffic, in the middle of a load packet (beat 10 of a 65-beat
                       bank packet, with the source continuing and with it restarting at a header), a one-cycle
                       reset during each hand-back beat, and an access in the first cycle after each
frames                 queries between load packets, in the same cycle as a load's first beat and throughout a
                       full reload, with no query handshake from the first load beat to the COMMIT
faults                 malformed and truncated packets, early and missing ``tlast``, bad marker, type, count
                       and target, COMMIT without BEGIN, and a BEGIN sent first after a reset
errors                 the three error exits (a ten-level subtree, a child loop, an interior row 63), each with
                       ``status_error``, the error bit and every other query completing
small                  coarse sets of 64 and 256 points with shallow upper trees, fewer than three points, an
                       empty set, a resume from an axis-3 leaf and an empty leaf
edges                  a query on a point, duplicate points, all points in one tile
backpressure           long stretches of ``m_result_tready`` low
exchange               the pool exchange with every tile's contexts full
====================== =======================================================================================

====================== =======================================================================================
tile run               content
====================== =======================================================================================
search                 the model's search cases on its scenes (uniform, LiDAR-like rings, clustered)
stack                  a nine-level subtree that fills the stack without an error
errors                 the three error exits
links                  back-to-back records, dispatch during a hand-back, stray beats, a first-beat restart and
                       ``hb_accept`` with no request pending
reset                  the reset alone, in mid-traffic, during each hand-back beat, and a dispatch in cycle b+2
virus                  every context live and a fetch every cycle, for the tile's power
====================== =======================================================================================

Assertions check that no credit exceeds ``CONTEXTS`` and that every accepted query returns exactly one result.
Each counterexample that a run finds stays as a run.

The sign-off command runs the benches on the RTL and on both netlists of each level, from three random states and
from all ones, and draws mutants, which the benches must catch. Coverage reaches 90% of lines and branches at both
levels from RTL freeze on. The project's own scripts cover the rest:

* a gate-level scan shift simulation that shifts a pattern through every chain and checks it at every
  ``scan_out``,
* a short four-state simulation in which no control output is unknown after reset, with the upper tree left
  unknown,
* flat timing across the hierarchy in both modes at SS and FF, with each tile read by its instance path,
* hold on the shift paths behind clock gates, on the final extracted databases with ``scan_en`` free,
* the targets that the command does not measure: SLVT share, skew, channel widths, tile outline and starting
  utilization, pin sides and M6 band use.
