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
document (``doc/interface.rst``). This document describes how the RTL meets them, derives the sizes and margins,
and lists how the design is verified. Integration notes for the chip team are in ``doc/integration.rst``, and the
review of the architecture is in ``doc/design_review.rst``.


Function
========

Software builds a kd-tree over up to 1,024 coarse points, each with 12-bit x, y and z and a 10-bit point index,
and loads it with the points' features on the 256-bit load stream. It then commits the configuration, and the
sampling stage sends fine points on the 64-bit query stream, each with a 16-bit tag. For each query the unit
returns one beat on the 256-bit result stream: the 32 blended channels, the tag and an error bit. A frame ends
when software starts the next load, which waits until every query of the frame has left.

The sustained rate target is one result every 5 cycles with 8 contexts a tile, scaled by 8/``CONTEXTS`` for
another context count. Release 1.2.2 gives 4.180 cycles a result on the sustained workload,
4.8125 on the 64-point coarse set and 5.501 on the raster order of section `ECO 1: back-to-back
hand-backs`_ (sign-off run C3). A tile whose finished queries wait hands them back with one idle cycle
between three-beat records, one record every 4.0 cycles.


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
five points, an axis code, a split value and its left child's row. The right child is the row that follows the
node's own row. Interior nodes carry points too, so a bank holds up to 320 points. The feature store is four
256x256 macros, and a point's index selects its macro (bits 9:8) and row (bits 7:0).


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

A tile holds ``CONTEXTS`` query contexts (8, allowed 6 to 10) and makes one scheduling decision a cycle, taking
turns among its contexts to cover the latency of their dependent row fetches. Every tile port comes straight from
a register or goes straight into one, and the link and bank inputs are registered without a reset.

======================= ================================== ======================================================
unit                    module                             function
======================= ================================== ======================================================
dispatch receiver       ``fpi_tile_dispatch_rx``           registers the link, counts beats and writes a record
                                                           into the lowest free context, chosen a cycle ahead
context table           ``fpi_tile_context_table``,        ``CONTEXTS`` contexts, each with its own 26-bit prune
                        ``fpi_tile_context``               comparator
scheduler               ``fpi_tile_scheduler``             grants one ready context a cycle, round-robin from
                                                           the context after the last grant
fetch port              ``fpi_tile_fetch_port``            request register, bank read, row register
descent                 ``fpi_tile_descent``               near and far child, overflow and child range exits,
                                                           the far child's bound and push
distance lanes          ``fpi_tile_distance_lane``, five   squared distance of one point slot each, four stages
best three merge        ``fpi_tile_merge``                 eight entries to three by (distance, index), two
                                                           stages
hand-back transmitter   ``fpi_tile_handback_tx``           offers the first finished context after the one
                                                           handed back last and sends its record on a grant
======================= ================================== ======================================================


Contexts
--------

A context holds 422 bits in four register groups, each behind its own clock gate. With the gates of the fetch
port, the descent, the lanes and the merge, a tile has 56 clock gates. Synthesis gives about 433 flops and 1,490
cells a context (``runs/synth_first.rst``).

=========== ====== ===========================================================================
group       bits   content
=========== ====== ===========================================================================
query       58     tag, coordinates and the low six bits of the upper leaf index
best list   109    three entries and the top bit of the leaf index
stack       232    eight entries of a 6-bit row and a 23-bit bound
control     23     state, next row, fetch count, stack depth, rows in flight and error flag
=========== ====== ===========================================================================

The stack is a shift register with its top at entry 0, so a push or a pop moves every entry. A bound is the square
of a 12-bit offset, so it is below 2^24 and its bit 1 is always 0. It is stored in 23 bits and widened again for
the 26-bit prune compare against the third-best distance.

A context is ready when it has a row to fetch (the root of its dispatch or the near child of a row that has just
descended), or when it waits to pop, has no row in flight and has a non-empty stack. A pop that is kept issues its
fetch in the same decision, and a pruned pop costs that cycle alone. A context that reaches an empty stack finishes
without a grant and raises its request to hand back.


Fetch pipeline
--------------

The table follows one row of a context that is granted in cycle t. An edge "at the end" of a cycle loads the
register named.

======= ================================================== ================================================
cycle   fetch and descent                                  lanes and merge
======= ================================================== ================================================
t       grant, prune decision and the 65th-fetch exit,
        request register at the end (edge E0)
t+1     bank read at the end (E1)
t+2     row register at the end (E2)
t+3     descent decided, overflow and child range checked  lane stage 1, absolute differences
t+4     near child can be granted, first stage of the      lane stage 2, partial products of the squares
        bound squarer
t+5     far child pushed at the end                        lane stage 3, carry-save reduction
t+6                                                        lane stage 4, 26-bit add
t+7                                                        merge stage 1, reads the list and compares all 28
                                                           pairs of the eight entries
t+8                                                        merge stage 2, ranks, selects three and writes
                                                           them back at the end
t+9     the context can be granted a pop
======= ================================================== ================================================

A node fetch therefore takes two cycles from the request register to the row register, and the row enters the
lanes in the cycle after, three cycles against the architecture's five. A descent takes four cycles a level. A
context can have two rows in flight, because its near child is fetched while the parent's points are still in the
lanes. A pop waits until every row that the context has in flight has been merged, so each prune decision sees the
list after all earlier rows of its search. A leaf costs nine cycles from its grant to the next pop. With four cycles
a level, four contexts that descend keep the fetch port busy, and the others cover the leaves.

Each lane tests one of the row's five point slots, and slots at or beyond the row's count give an empty entry. The
merge ranks the context's three entries together with the five candidates, the old entries first so that they
win exact ties, and keeps three.


Behaviour left open by the interface
------------------------------------

The interface leaves a few cases free or undefined. The RTL does the following, and no testbench relies on it.

* A beat 0 that finds no free context is dropped with the rest of its record. Only a dispatch without a credit
  can cause this.
* A dispatched list need not be sorted. The root row is always merged before the first pop, and the merge sorts
  all eight entries.
* Among several finished contexts, the first after the context that was handed back last hands back next, in
  round-robin order, which starts from context 0 after a reset. Among free contexts, the lowest takes the next
  record.


Top
===

============================ ================================= ===================================================
unit                         module                            function
============================ ================================= ===================================================
reset register and stretch   ``fpi_reset``                     registers ``rst_n`` for the tiles and holds the top
                                                               in reset 4 cycles longer
load unit                    ``fpi_load_unit``                 port register, header checks, packet state and
                                                               ``status_error``
load bus                     ``fpi_load_stage``, four          one register stage in each tile column
stream arbiter               ``fpi_stream_arbiter``            commit, both ready signals, the drain count and
                                                               ``status_busy``
query ingress                ``fpi_query_ingress``             holds one accepted query until the pool gives it an
                                                               entry
upper tree                   ``fpi_upper_tree``                63 nodes and 64 descriptors in flops, one clock gate
                                                               for each tree beat
new-query walker             ``fpi_new_walker``                walks from the root in 3 cycles
resume walker                ``fpi_resume_walker``             walks from a leaf in 8 cycles
query pool                   ``fpi_pool``, ``fpi_pool_entry``  24 entries (``POOL_ENTRIES``), dispatch, completion
                                                               FIFO and spare count
link control                 ``fpi_link_control``              credits, hand-back grants and exchanges
link ends                    ``fpi_dispatch_tx``,              registered beats to and from each tile
                             ``fpi_handback_rx``
bank wrappers                ``fpi_bank_ram``, eight           load writes merged with tile reads
result path                  ``fpi_result_path``               weight unit, feature store, blend and result egress
============================ ================================= ===================================================


Reset and load path
-------------------

The reset register drives every tile's ``rst_n``, and the top's own logic is in reset from cycle a+1 to b+5 of
the interface document's section "Reset". The two ready outputs take ``rst_n`` into their registers directly, and
``m_result_tvalid`` is gated by a copy of the reset register beside the result port, so every port is closed from
cycle a+1. The copy registers the same ``rst_n`` as the register that drives the tiles, so it is no second reset
domain, and it keeps the wire from the west end of the spine off the result port.

A load beat passes the port register and is decoded by the load unit in the next cycle. Payload beats then run
down the load bus, with one register stage in each tile column. The stage of column c writes the banks of tiles c
and c+4, the stage over column 1 also writes the upper tree, and the stage over column 3 feeds the feature store
at the east end. The stages' valid bits have no reset, and the load unit decodes no beat while the top's logic
is in reset, so a reset drops only the beat taken in cycle a and every earlier beat reaches its memory. The
arbiter opens the query stream only once this write pipeline is empty. It closes the load stream for one cycle
after each beat with ``s_load_tlast``, because the load unit decodes a COMMIT only in the cycle after its beat.
Loads start only once the unit has drained, so a load write never meets a tile's read.

The query stream opens only for a query already on offer, and at most every other cycle, so that each opening
knows whether the last one delivered. The block therefore takes at most one query every 2 cycles, half the
blend's floor.


Walkers
-------

The two walkers share the upper tree's flops, and each starts one walk a cycle. Each depth of a walk tests every
node that the path can reach at once. Both walkers test the four depth-5 nodes that the path's depth-3 node leaves
possible in the stage before depth 5, so that their last stage only selects among registered tests. The new-query
walker starts in the cycle in which the pool gives the ingress's query an entry.

======= ===================================================================================
cycle   new-query walker
======= ===================================================================================
1       ingress register with entry allocation, depths 0 to 2
2       depths 3 and 4, tests of the four possible depth-5 nodes
3       depth 5 chosen from its tests, descriptor lookup and write-back to the entry
======= ===================================================================================

======= ===================================================================================
cycle   resume walker
======= ===================================================================================
1       round-robin pick among the entries that wait for a resume
2       read of the entry
3       for all six ancestors, the child that the query took and its distance to the split plane
4       three products of six bits for each square
5       prune test of each far child, and tests of the depth 0 to 2 nodes
6       deepest qualifying ancestor, and the descent of its far child through depths 0 to 2
7       depths 3 and 4, tests of the four possible depth-5 nodes
8       depth 5 chosen from its tests, descriptor lookup and write-back to the entry
======= ===================================================================================

The prune test of cycle 5 takes the sign of the third-best distance less the three products, one four-term
difference, so the bound's sum and the compare share one carry chain. A far child qualifies when the query took
the near child of that ancestor and the difference is not negative.

A walk that reaches a leaf whose descriptor is not valid returns the entry to the resume walker without a
dispatch. A query with its error flag, or with no qualifying ancestor, is marked complete.


Pool and links
--------------

A pool entry holds one query that is not inside a tile. It waits for the resume walker, waits for dispatch, is
complete, or is free, and an entry inside a walker is in none of these states. A round-robin over all the
entries whose tile has a credit and an idle transmitter chooses the tile of the next dispatch, and a round-robin
of that tile's own over the entries that wait for it chooses the entry. A tile's round-robin moves only on a
dispatch to that tile, so dispatches to other tiles cannot hold one entry back while later entries for the same
tile pass it. The picked entry is freed, read in the next cycle, and its three beats reach the tile on consecutive
cycles, so one tile can take a record every 3 cycles.

Each tile has a credit counter that starts at ``CONTEXTS``. It falls on the registered pick and rises when beat 0
of a hand-back reaches the receiver's port register. The record waits there until the pool takes it. The link
control grants one hand-back a cycle by round-robin. Apart from the follow-up grants of section `ECO 1:
back-to-back hand-backs`_, it grants a tile again only after the pool has taken that tile's last record, so
normal grants to one tile are at least 7 cycles apart.

The pool keeps a register count of the entries that wait for each tile. A pick leaves the count from the pick's
register a cycle late and is taken off again at the count's output, so the grants and the spare count read a
correct figure in every cycle without an OR over all 24 entries.

The pool also counts spare entries, those that no granted hand-back has claimed. A normal grant and a new query
each take one, and a dispatch or a query that leaves for the result path returns one. With no spare entry, the top
grants a hand-back from tile t only as an exchange, when an entry waits for tile t and no exchange is pending for
that tile. The next dispatch to tile t, at the latest with the credit that the hand-back returns, frees the entry
that the handed-back record takes, and it returns no spare. A new query needs two free entries and a spare count of
at least 2, so hand-backs always come first. The pool always makes progress, because every lower search ends in a
hand-back, each walk moves the query's leaf forward in depth-first order, and complete queries leave for the
result path.

Completed entries join a FIFO in completion order, and the oldest is held decoded, so the result path reads it
from a register. The stream arbiter counts a query that leaves for the result path from the hand-over's register,
because the hand-over comes from the east end.


Result path
-----------

The result path works in frames of four cycles, which set its floor of one result every 4 cycles.

============= ====================================================================================================
unit          as built
============= ====================================================================================================
weight unit   takes a completed query in the last cycle of a frame and normalizes one distance a cycle. One
              divider pipeline of eight stages forms all four reciprocals, the three distances' and that of
              their sum U. W_1 and W_2 share one 17x17 multiply-add split over two cycles: each share times
              both halves of the sum's reciprocal, then the sum of the halves with the rounding term. Entry 1
              takes the reciprocal straight from the divider, so both weights leave in the same cycle of the
              frame. W_0 is the remainder.
feature store reads the three neighbours' rows on consecutive cycles, whatever their macros, each into a row
              register of its own, so the next result's reads overlap the current blend
blend         three banks of eight multiply-adds, one bank a neighbour, with eight channels passing from bank to
              bank each cycle. Each channel has its own copy of the three slice selects, with the neighbour's
              valid bit folded in a cycle ahead, so that no select drives a whole bank.
result egress two assembly buffers and the output register, so it holds up to three results
============= ====================================================================================================

Without backpressure, a result leaves 39 cycles after the pool hands its query to the weight unit, and results
leave every 4.000 cycles while completed queries wait. The egress admits a result only while it has a free slot,
because a registered admission decision at one result every 4 cycles needs three slots. The weights are never
negative and sum to 65,536, so the blend never reaches the saturation of the interface's arithmetic and needs no
clamp. Results leave in completion order.

The result path registers each transfer of an error result beside the port. The error status is kept by the load
unit at the west end, and it follows that register, so ``status_error`` is high from the second cycle after the
transfer, the latest that the interface allows.

These assertions check the design in simulation:

=================== ======================== =================================================================
assertion           module                   fails when
=================== ======================== =================================================================
``credit_limit``    ``fpi_link_control``     a credit exceeds ``CONTEXTS``
``single_follow``   ``fpi_link_control``     two receivers ask for a follow-up grant in one cycle
``single_void``     ``fpi_link_control``     two follow-up grants are found void in one cycle
``void_alone``      ``fpi_link_control``     a void follow-up meets an exchange grant to its own tile
``follow_take``     ``fpi_handback_rx``      a record with a follow-up grant behind it is not taken at once
``held_beat``       ``fpi_handback_rx``      a hand-back beat arrives while a record is held
``single_result``   ``fpi_stream_arbiter``   a query leaves for the result path with no accepted query to match
``waiting_count``   ``fpi_pool``             a tile's count and the entries' states disagree on whether an
                                             entry waits for that tile
``select_copies``   ``fpi_blend``            a channel's copy of the selects differs from the slice token
                                             masked by the neighbour's valid bit
``grant_spacing``   ``fpi_tile_handback_tx`` ``hb_accept`` is high in cycles A+1 to A+3 of a grant, or in the
                                             cycle after a follow-up grant (section `The tile`_)
=================== ======================== =================================================================

Every assertion is disabled while its level's logic is in reset and while ``scan_en`` is high, because in scan
shift ``scan_en`` opens every clock gate through its test enable and the registers that an assertion compares
drift apart.


Clocks, modes and test
======================

The block has one clock input, ``clk``, at both levels. In mode ``func`` it carries ``core_clk`` at 1.000 ns. In
mode ``shift`` the chip's clock controller puts the 100 MHz tester clock ``scan_clk`` (10.0 ns) on the same port
and holds ``scan_en`` at 1. The block has no clock mux, and the two clocks are never live together. Skew is held to
80 ps within a tile and 100 ps across the block.


Reset is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The top registers
``rst_n`` once and drives every tile's ``rst_n`` from that register. The top's own logic stays in reset for 4 more
cycles, so that each tile has cleared its link outputs before the top's link receivers run again.

Clock gates sit at every context, pipeline stage group and configuration register group, behind the wrapper
``fpi_clock_gate``. It instantiates the kit's ICG cell with its test enable on ``scan_en`` and ORs the level's
registered reset into the enable, so every gated register sees clock edges while reset is asserted. The upper
tree's eight gates, whose registers a reset keeps, are the only ones without a reset term.

Full scan uses ASAP7's SDFH flops, swapped in after the floorplan and stitched by location after the first global
placement. The SRAM chip enables are held off while ``scan_en`` is high. Each tile has eight chains of its 5,529
flops, 691 or 692 flops a chain. Top chain c runs through chains 2k and 2k+1 of tile c/4, with k = c mod 4, in
this order:

1. the tile's two chains, entered from ``scan_in[c]`` with no register between, as the RTL joins them,
2. the chain's share of the top's own flops in the tile's column,
3. the two free flops of the top nearest its ``scan_out`` port.

Each scan input is therefore a port path into the tile, timed in both modes. In ``func`` it has half a cycle
outside the block, and the tile's clock pin is reached about 170 ps before the top's registers, so the wire from
the port to the tile's pin has about 290 ps at SS. With the stock tree of release 1.0 the pin led by 330 ps and the
wire had about 130 ps, and a scan input on the west edge missed that by up to 204 ps for the eastern tiles, 300
to 450 um away. Each tile's four scan inputs therefore sit on M7 at the die's outer edge across
the tile, in line with the tile's ``scan_in`` pins that they drive and clear of the M7 straps. The wire runs about
66 um over the tile on M7. Every scan output meets a flop of the top beside it, and the long wires between a
tile's chains and the east edge run between registers with a whole cycle. The floorplan check fails a chain
whose input reaches anything but its tile's first chain, or whose last flop lies more than 80 um from its
output. A top chain holds about 1,830 flops, and a pattern shifts in about 18.3 us at 100 MHz.

The flow's constraints define ``scan_clk`` on ``clk`` as well, physically exclusive with ``core_clk``, and time
``scan_en`` against it with 3.0 ns outside the block. The scan ports themselves are timed at the core clock with
500 ps outside. The shift paths behind clock gates are then timed and repaired for hold at the core clock. Only the
sign-off modes hold ``scan_en`` by case analysis, because the timer passes no clock edge through a gate whose test
enable is held at 1. The flat timing script checks those shift paths again with ``scan_en`` free.


Clock tree of the top
---------------------

The top's clock has four kinds of sink: the eight tiles' ``clk`` pins, the top's 14,305 registers (13,043 of them
behind 138 clock gates), the eight banks and the four feature macros. A tile's timing view gives an insertion
delay from its pin to its registers of 201 to 239 ps at SS and 112 to 133 ps at FF, derates included, with a
midpoint of 220 ps at SS. The tree has four parts, each found by query in the placed layout by the clock-tree
stage (``flow/top_cts.tcl``):

============== ============================================================ ===============================
part           structure                                                    sinks
============== ============================================================ ===============================
root           one buffer on the legal site nearest the ``clk`` pin         tile trunk, register tree
tile trunk     matched H tree on the spine's centre line: repeaters at most  the eight tile ``clk`` pins
               120 um apart to the centre of the column nodes, one buffer
               for each half (columns 0 and 1, 2 and 3) at the mean of its
               nodes, and one node for each column in the channel between
               its two banks, which drives the column's south and north pin
register tree  the tree builder's balanced tree over the top's registers     registers and clock gates
               and clock gates, skew bound 50 ps, behind delay cells that
               align it with the tiles
SRAM taps      one buffer for each SRAM, with delay cells where needed, fed   banks, feature macros
               from a near net of the ungated register tree, or for the
               feature macros from a chain of trunk buffers that leaves the
               trunk at its centre and ends in a tap for each pair
============== ============================================================ ===============================

Every tile pin is reached through the same five buffers and about 440 um of wire, so the trunk's skew comes
from legalization and routing alone. Feed repeaters that would stand in a macro or its halo move along the centre
line to the nearest free place, and the stage stops if legalization moves a trunk buffer more than 10 um. The
trunk, the taps and the register tree use SLVT buffers, because at SS an RVT buffer costs 40 to 50 ps a stage
against 26 to 34 ps. The delay cells are the kit's smallest SLVT delay cell (HB1xp67), and each SRAM's tap a
BUFx6f, which drives the macro's 25 fF clock pin over at most 16 um. Release 1.1's first build used BUFx4f delay
cells and BUFx12f taps, whose 59 cells, toggling every cycle, drew 0.38 mW on the virus window, a tenth of the
clock group (``runs/top_power_latency.rst``).

The register tree is built first, with the tile and SRAM pins off the net. The stage then measures the mean
arrival at the tiles' registers (each pin's arrival plus the midpoint of the view's insertion at the pin's slew)
and at a sample of every seventh register of the top, both at SS, and puts delay cells ahead of the earlier
side's input until the two are aligned to within half a cell (about 8 ps). The stage sees placement wires, and
the routed trunk reaches the tile pins within about 4 ps of the stage's estimate, so no allowance is made for
routing. The ``clk`` pin faces the halo of bank 0, so the root stands on the nearest legal site, 10.9 um from the
pin, where the register tree's delay cells stand too. The top's registers are clocked with the tiles' registers
(``register_clock_lead`` 0), as in release 1.0, for three reasons found in run H2, whose top's registers led by
about 80 ps once routed:

* The skew across the block, which the flat timing script takes from the latest and earliest arrivals with
  their derates, grew to 126.7 ps at SS against 100.
* The port budgets count from the registers' mean arrival. The top's own timing takes the mean over the top's
  registers, and the flat timing over the tiles' registers as well, so a lead moves the flat reference by about
  three quarters of itself, and rst_n into the top missed setup by 50.5 ps and the result outputs missed hold by
  23.2 ps there. A chip team that times the block flat would see the same.
* Every path into a tile loses the lead from its hold at FF.

The top's registers therefore arrive at 471.3 ps at SS (run C3), set by the tiles: their own insertion of
235.9 ps and about 235 ps from ``clk`` on the west edge to their pins, 440 um of routed wire through five SLVT
buffers. The aim of 400 ps is missed by 71.3 ps. Reaching it would take a tile trunk about 70 ps faster, or a
clock pin nearer the middle of the tiles, which the floorplan's pin plan rules out. A trunk without its feed
repeater, with BUFx16f buffers and wires of twice the width and spacing (run K1), was slower once routed: its time
is in its five buffers, 25 to 30 ps each at SS, and its one 212 um net reached the centre at a slew of 212 ps.

Each SRAM's aim is 50 ps before the top's registers' mean at SS, and the same lead scaled by the registers'
latency at FF (about 30 ps), so that the clock offset gives the SRAM inputs most of their 50 ps of hold. Candidate
nets are tried nearest first, each timed with its buffer at the net, delay cells are added while the mean of the
two corners' errors is more than 8 ps early, and a tap that lands within 12 ps is kept (else the best try).
Wires take the same time at both corners and cells do not, so a tap with a long wire is early at SS and late at
FF. The feature macros stand 120 um or more from any register-tree net early enough for them, so their chain
ends in a tap beside each pair.

The chains are re-ordered after the tree, before any repair. In each chain the top's share, between the tile's
last scan output and the two tail flops, is walked leaf net by leaf net, nearest first, with a leaf behind
another clock gate counted 100 um farther, and by place within a leaf. A hop within a leaf has almost no skew,
and a hop between gates has the derates on both uncommon branches. Each chain keeps its flops, its tiles'
segment and its tail, so the chain count and balance stay. In ``shift`` the test enables hold every clock gate
open and ``scan_clk`` takes the same tree, so the arrivals are those of ``func``. The flow's constraints time the
shift paths at the core clock, whose hold check is the same.

The figures below come from runs H2 and H3, the first two builds of this structure (``runs/top_clock_tree.rst``),
with the clock-tree stage's placement wires and the final extraction.

================================================== ================ ================
figure                                             SS               FF
================================================== ================ ================
tile ``clk`` pins, clock-tree stage                233 to 236 ps    154 to 157 ps
tiles' registers, mean, clock-tree stage           466 ps
top's registers, mean, clock-tree stage            406 ps           255 ps
SRAM clock pins against their aim                  -16 to +6 ps     -3 to +7 ps
scan hops between leaves, re-ordered (stitched)    2,074 (9,228)
================================================== ================ ================

The derates of 5% on cells and nets widen each register's arrival by 5% of its latency on either side. A path
between the tile trunk and the register tree has no common clock path below the root, so it sees the whole
derate, about 45 ps at SS and 25 ps at FF, and a scan hop between two clock gates sees it on both uncommon
branches below the gates' common net.

After its repairs, the global-route stage gives back each flop that repair sized up or set to a lower
threshold, as the smallest RVT scan flop or the smallest of its own threshold, where every path through its
data, scan and output pins keeps 45 ps of setup at SS on the global routes and its hold slack at FF. A flop's
clock pin power grows with its size and with a lower threshold, and in run K0 2,222 of the top's 14,305 flops
were not the smallest RVT one. The stage gave back 1,656 of them in run K3, which took the top's own power from
18.24 to 17.92 mW and its setup at SS from +32.1 to +21.3 ps (``runs/top_power_latency.rst``).

The following rules are checked on each build: the alignment at SS to within 8 ps at the clock-tree stage,
the skew within each tile (80 ps) and across the block (100 ps) at SS and FF by the flat timing script, the
top's skew and the port registers by sign-off, hold at FF with the flow's margins (10 ps at the clock-tree
stage, 15 ps at global route), the SLVT share of cells (28% at most) by ``make targets``, and the clock power at
TT on the power-virus window by sign-off's power report.


Floorplan
=========

The tiles stand in two rows of four that run west to east, with the spine between them. Tiles 0 to 3 form the
south row and tiles 4 to 7 the north row, numbered from the west. Each tile is a 1.5:1 rectangle lying along the
spine, with every pin on its spine-facing edge. The north row's tiles are mirrored about the horizontal axis, so
the one tile abstract serves both rows. The channels between tiles are 10.8 um, within the 12 um allowed.

The spine holds, in each tile column, the two banks of that column's tiles. Each bank sits at the spine edge
that faces its own tile, 2.16 um from it. A bank's 521 signal pins lie on one vertical edge on M4, with the read
data at one end. The banks are never rotated, because the M4 pins would then leave in the wrong routing direction.
The two banks of a column stand pin edge to pin edge around a shared vertical channel of 14.04 um. The south
tile's bank stands west of the channel, mirrored about the vertical axis (pins east, read data at its south end).
The north tile's bank stands east of it, mirrored about the horizontal axis (pins west, read data at its north
end). Each channel is centred under its tile's bank pins, which sit within 14 um over the middle of the tile's
edge on M5. The rest of the tile's pins spread along the rest of its edge on M3.

The query ingress, the load unit and the stream arbiter sit at the spine's west end beside the input ports. The
reset register drives every tile, so timing-driven placement places it in the west half, and its copy in the result
path sits beside the result port. The upper tree, the walkers, the pool and the link control sit at the spine's
centre over tile columns 1 and 2, at an equal distance from the eight tiles, and each column's load bus stage sits
at that column's bank channel. The spine widens at its east end to the die's full height. There the four feature
macros stand in two columns of two, with their pin edges facing each other across a blend strip of 30.24 um that
holds the result path. The two macros of each column lie against the north and south die edges, and the result pins
leave on the east edge between the eastern pair.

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
``scan_in``                      on M7 at the die's outer edge across each tile, four a tile
result stream, status            east edge, between the eastern feature macros
``scan_out``                     east edge
tile bank pins                   spine-facing edge over the bank channel, on M5
other tile pins                  spine-facing edge, the rest of it, on M3
================================ ================================================================


Power grid and bumps
====================

The tile's grid has M1 rails, M5 and M6 straps at a 5.4 um pitch, and its supply pins on M6. Over the distance
lanes it adds M5 straps halfway between the base ones, and it adds M6 straps only outside the band. In its own rows
the top has M5 straps every 2.7 um and M6 straps every 5.4 um. Its M5 and M6 are blocked over every tile while the
grid is built, so that no strap of the top enters a tile's band. M7 straps of 0.544 um, a VDD and VSS pair every
9.72 um, cross the whole die and land on the tiles' M6 pins. M8 and M9 carry pairs of 2.0 um straps every 6 um,
with 1.0 um between VDD and VSS. The banks and the feature macros take their supplies from their M4 pins through M5
straps of the top.

The bump array has a 50 um pitch, with VDD and VSS alternating in a checkerboard. It starts half a pitch inside the
die's lower left corner and puts a bump on every site of the die, which gives 11 x 4 bumps, 22 for each rail. The
array is fixed to the corner so that its table holds for any die from 525 to 575 um wide and 175 to 225 um tall.
The supply analysis feeds each bump over a pad of 16 um, at least 16 points a bump on the M9 straps of its rail
(``signoff/fpi_top_bumps.toml``, written by ``make bumps``).

The static IR limit is 3% of supply per rail at 1.25 times the power-virus power. Static drop is linear in load
current, so the limit at the power-virus power itself is 3.0/1.25 = 2.4%. It is shared as 0.8% inside the tile and
1.6% in the top, because the two drops add. The top's share runs from the bumps to the points where its M7 straps
land on the tiles' M6 pins, and to the top's own cells. The tile's analysis feeds it only at those landing points,
so the tile's M6 between landings is counted in the tile's share. The top's analysis
feeds each rail only at its own bumps, and counts 2.0 mW for each bank and 3.5 mW for each feature macro.


Sizes and margins
=================

The sizes below come from the synthesis and placement runs of each level, which corrected the plan's estimates.
Every figure that rests on the SRAM macros' timing comes from an abstract model with a typical view only, so it
stays an estimate.


Tile outline
------------

The architecture plan estimated about 27,000 cells and 4,500 flops a tile and an outline of about 93 x 62 um. The
first synthesis at ``CONTEXTS`` = 8 gave 21,345 cells and 5,646 flops, 3,297.2 um2 of cells and 3,708.8 um2 with
every flop at its scan twin's size (``runs/synth_first.rst``). The outline is derived from that area, because the
scan swap follows the floorplan.

=========================================== ====================
quantity                                    value
=========================================== ====================
cell area at scan size                      3,708.8 um2
core at 58% starting utilization            6,439.3 um2
outline at 1.5:1, with a 0.54 um margin     99.63 x 66.42 um
starting utilization, in steps of two rows  57.6%
=========================================== ====================

The outline is derived again from every synthesis. The RTL of commit 2039e2d gives 20,508 cells, 5,529 flops and
56 clock gates, and an outline of 98.82 x 65.88 um at 57.7% (``make synth place LEVEL=fpi_tile``). The planned
size of the tile is therefore corrected to about 20,500 to 21,500 cells and about 5,500 flops at 8 contexts, with
an outline of about 99 x 66 um. The tile's flops take more area than the plan assumed, and its other cells less.

Each context costs about 1,490 cells and 433 flops, so no count in the allowed range reaches 27,000 cells (10
contexts give 24,218). ``CONTEXTS`` is kept at 8. The rate target scaled to 9 or 10 contexts, 4.44 or 4.0 cycles,
lies at or near the blend's floor, and the sustained workload keeps only 2.3 of 8 contexts live on average, so more
contexts would cost area without raising the rate (see `Rate`_). The tile meets its sign-off timing at 8 contexts
(see `Implementation status`_). Nothing is padded or cut to reach the plan's figure.


Top
---

The plan estimated 20,000 cells of the top's own, and expected them to be exceeded. The first synthesis gave
48,474 cells and 13,871 flops of the top's own, 7,830.8 um2, with the tiles as black boxes
(``runs/synth_first.rst``). The current RTL (commit ``38edcee``) gives 49,254 cells and 14,305 flops, 7,982.3 um2,
and its placement on the routed tile holds 79,900 cells (11,996.2 um2), 30,106 of them buffers
(``runs/top_timing_rtl.rst``). The planned size of the top's own logic is therefore corrected to about 49,300
cells and 14,300 flops. The placed figure is not a size, because the last stage's setup repair adds about 28,000
buffers where the paths nearly meet, for a reason not yet understood (``runs/top_place_grid.rst``).


Spine and die
-------------

A bank is 33.25 x 46.8 um and a feature macro 33.25 x 84.0 um. The spine is 90.18 um tall, so that each bank
leaves a pocket of about 33 x 41 um on its side away from its tile, and the centre logic fits beside the banks.
The routed tile of 98.82 x 65.88 um gives the following die (``runs/top_place_grid.rst``).

========================================== ================================================
dimension                                  derivation
========================================== ================================================
die height, 221.94 um                      two tiles of 65.88 um and a spine of 90.18 um
tile section width, 427.68 um              four tiles of 98.82 um and three channels of 10.8 um
east end width, 109.73 um                  two macro columns of 33.25 um, the 30.24 um blend
                                           strip, halos of 2.16 um and margins
die, 537.41 x 221.94 um                    the two sections side by side
feature macro column, 168 um of 221.94 um  leaves about 54 um for halos and the egress gap
========================================== ================================================

The placement of the current RTL runs the spine at 40.0% density, the part over tile columns 1 and 2 at 52.9% and
the east end at 36.1%, against the 70% that the review allows, and global routing after placement finds no
overflow (``runs/top_timing_rtl.rst``).


M6 band and link wires
----------------------

The M6 pitch in the ASAP7 technology LEF is 0.064 um. A third of a 65.88 um tile is a band of 21.96 um, which
holds 343 M6 tracks. The tile's base M6 straps, a 0.288 um pair every 5.4 um, take about 12 tracks in every 84,
which leaves about 294. With a routing capacity reduction of a quarter, about 220 tracks remain.

An outer tile's link to the centre needs 66 dispatch wires (``disp_valid``, ``disp_first`` and 64 data) and 68
hand-back wires (``hb_request``, ``hb_accept``, ``hb_valid``, ``hb_first`` and 64 data), 134 together. With
``rst_n``, ``scan_en`` and the 16 scan wires it comes to about 152, which leaves about 68 tracks (31%) spare in the
band over the inner tile. The placement on the routed tile uses 24.7% of M6, and global routing finds no gcell over
capacity in any band (``runs/top_place_grid.rst``).


Bank fetch timing
-----------------

A fetch crosses the tile boundary twice, and each crossing gives each side half a cycle. The macro's view gives
a clock-to-output delay of 218 ps and a setup and hold of 50 ps at every input. The constraints derate a macro with
only a typical view by 10%.

================================================ ============ ============
path outside the tile (500 ps)                   request      read data
================================================ ============ ============
setup uncertainty                                30 ps        30 ps
macro setup, derated                             55 ps        -
macro clock-to-output, derated                   -            240 ps
SRAM clocked before the tile's registers, SS     50 ps        -50 ps
derates on the uncommon clock paths, SS          50 ps        50 ps
left for wires and the write mux                 315 ps       230 ps
================================================ ============ ============

The SRAM is clocked 50 ps before the top's registers, which are clocked with the tiles' registers (section
`Clock tree of the top`_), so the request loses 50 ps and the read data gains it.

Inside the tile, the request register drives its pins and the row pins feed the row register directly, so the
tile's 500 ps on each path hold a flop's clock-to-output or setup and a short wire. The first top placement,
with placement wires and ideal clocks, left +660 ps on ``bank_row`` and +513 ps on the bank address, +338 ps on
the dispatch link and +238 ps on the hand-back link. Should a real memory be slower, the two spare cycles of the
five-cycle bound allow a register stage at the top, at the cost of one cycle on ``bank_row``.

The macro's 50 ps hold applies at every corner. Each SRAM is clocked before the top's registers (about 50 ps at
SS and 30 ps at FF), which gives its inputs most of that hold, and release 1.0 needed 7 hold cells on the twelve
macros' inputs. The first flat timing found the worst hold at FF on a bank's write data (-10.3 ps,
``runs/flat_timing_first.rst``) before any hold repair of the top. The top's clock-tree and global-route stages now repair hold at SS and FF with the
kit's delay cells.


IR budget
---------

At the typical supply of 0.7 V, the 2.4% at the power-virus power is 16.8 mV for each rail, 5.6 mV in the tile and
11.2 mV in the top. The M6 drop between two M7 landings grows with the square of their spacing. The review of
the architecture plan found 5.8 mV along a 0.288 um M6 strap between landings 40 um apart, for a tile of 15 mW
(an estimate). At 9.72 um apart the same strap drops about 5.8/17, about 0.35 mV, which leaves about 5.2 mV of
the tile's share for its rails, M5 and vias.

On the virus load the routed tile draws 9.23 mW at TT over its window, well below the 15 mW of the estimate
above, and the whole block 157.3 mW in release 1.1 (run L2, ``runs/release_1_1.rst``; 160.5 mW in release 1.0's
run G2), about 225 mA on each rail, or about 10.2 mA for each of the 22 bumps of a rail.

================================ =============== =============== ========== =====================================
level and rail                   drop            share of 0.7 V  limit      source
================================ =============== =============== ========== =====================================
tile, VDD                        2.10 mV         0.300%          0.8%       sign-off run G2
tile, VSS                        2.22 mV         0.317%          0.8%       sign-off run G2
top, VDD                         6.95 mV         0.993%          1.6%       sign-off runs J1, J2, L2
top, VSS                         7.81 mV         1.116%          1.6%       sign-off runs J1, J2, L2
================================ =============== =============== ========== =====================================

The tile's figures come from the sign-off IR check fed at the landings of the top's real M7 straps, and the top's
from the same check fed at its bumps. The two levels together come to 1.29% on VDD and 1.44% on VSS at the virus
power, against the 2.4% allowed, and so to 1.62% and 1.80% at 1.25 times it, against 3%, by the linearity above.
The top's first grid, with M8 and M9 straps of 1.6 um every 25 um and one feed point a bump, gave 33.4 mV on VDD
on the placed top, which the grid of section `Power grid and bumps`_ cut to 6.6 mV. No hot-spot straps were added
to the tile, whose worst rail takes 40% of its share (``runs/ir_final.rst``).


Rate
----

Each result costs one walk more than the upper leaves that it visits, one from the root and one resume after each
visit. The model's cycle-approximate estimate (``runs/model_rate_estimate.rst``) replays the reference searches of
the sustained workload through a model of the walkers, pool, links and tiles. That workload is 2,766 queries of
one LiDAR sweep, in the sensor's order, on 1,024 coarse points sampled from the same sweep.

=================================================== ============ ==================================
figure                                              value        source
=================================================== ============ ==================================
leaf visits a query                                 2.06         model
walks a query                                       3.06         model
new-query and resume walker busy                    24%, 49%     model
cycles a result, 8 contexts, 24 pool entries        4.21         model
fastest spacing of results                          4.000        RTL, result path
target                                              5.00         specification
=================================================== ============ ==================================

The RTL's figure, which section `Function`_ gives, is ``bench_cycles_per_result`` of ``signoff run
signoff/fpi_top.toml --only design,bench``, counted from the first query taken to the last result. The model
assumes walks of 2 cycles and hand-back grants 6 cycles apart, where the RTL's walkers take 3 and 8 cycles and its
normal grants are 7 apart, and it leaves out the ingress, the egress and the weight unit's pipeline.

The blend's floor is 4 cycles a result. The target scales as 5 x 8/``CONTEXTS``, so it is 4.44 cycles at 9
contexts and 4.0 at 10, which equals the floor. A context count above 8 therefore leaves no margin. The model gives
4.21 at 10 contexts as well, because the tiles are lightly loaded on this stream (2.3 of 8 contexts live on
average). ``POOL_ENTRIES`` = 24 is confirmed by the model, which still meets the target with 16 entries.

The hand-back spacing limits streams whose consecutive queries bunch on few tiles. A 64-point coarse set, whose
upper tree has one leaf a tile, runs at 6.19 cycles a result in the model with grants 6 cycles apart (the ``n64``
stream), against 4.19 if a tile could hand back records back to back, which section `ECO 1: back-to-back
hand-backs`_ provides.


ECO 1: back-to-back hand-backs
==============================

In release 1.1 a tile hands back at most one record every 7 cycles, because it raises ``hb_request`` for its next
record only after beat 2 and the top grants a tile again only once the pool has taken that tile's last record.
Streams whose consecutive queries bunch on one tile then fall short of the rate target: the model gives 6.19
cycles a result on the 64-point coarse set and 5.62 on a raster order over the sustained workload's coarse set.
ECO 1 lets a tile with another finished context send it with one idle cycle after beat 2 of the record before, so
that a busy tile hands back a record every 4 cycles. It is made as a functional ECO of both levels on release
1.1's routed layouts and released as 1.2. No port is added, removed or renamed, and the tile keeps its outline,
pins and pin order.

The link's cycle tables for both releases are in the interface document, section "Hand-back link". The ECO's RTL
and model changes are part of the RTL and the model, which release 1.2.1 laid out anew at both levels. Its bench
changes are a patch in ``eco/eco1/``, which make applies to a copy of the tree.

Rate
----

The model's rate estimate (``model/rate_estimate.py``) replays each stream with the link of each release.
Release 1.1 has grants 6 cycles apart in the model. ECO 1 grants a tile again 4 cycles after a grant when another
of its contexts has finished by then, returns credits with beat 0, dispatches exchanged entries ahead of other
entries, and allows two exchanges pending for a tile.

=========================================== ================ ================ ================================
stream, 8 contexts, pool of 24              release 1.1      ECO 1            target
=========================================== ================ ================ ================================
sustained workload                          4.21             4.03             5.0
64-point coarse set (``n64``)               6.19             4.38             5.0
raster order, sustained workload's set      5.62             4.98             recorded
=========================================== ================ ================ ================================

The raster order runs 256 queries a line along x, at x = 512 + 12k for k from 0 to 255, on eight lines at
y = 1000 + 280 l for l from 0 to 7, over the sustained set's ground plane at z = 400. The RTL was 0.40 cycles a result slower than the model on the sustained workload in release 1.1,
because its walks take 3 and 8 cycles against the model's 2 and its normal grants are 7 cycles apart against 6.
Applied to the 64-point set, that leaves about 0.2 cycles to the target, which the ECO's ``rates`` run measures.

The tile
--------

The tile's transmitter keeps its states and its outputs. One register changes: ``request_seen``, which decides
whether a sampled grant counts. In release 1.1 it holds ``hb_request`` of the cycle in which the grant was sampled.
In ECO 1 it is also set when the grant was sampled in the cycle of beat 2 and another context waits. The
transmitter then enters OFFER with ``hb_request`` high, exactly as in release 1.1, takes the grant and sends the
next record's beat 0 in the cycle after. A grant in the cycle of beat 2 with no context waiting is ignored. The
tile adds no register.

The release 1.1 tile testbench never raises ``hb_accept`` between a grant and its beat 2, so it sees the tile
behave exactly as before, with ``hb_first`` and ``hb_data`` at 0 outside beats. A grant in the cycle after a
grant, in the cycle of beat 0 or beat 1, or in the cycle after a follow-up grant, breaks the protocol. The
transmitter's assertion ``grant_spacing`` checks this rule in every simulation of the tile's RTL that runs the
assertions, the top's simulations included, and the tile bench's ``spacing`` run measures the spacing. The
assertion is armed by the tile's first reset, so that the random register values of a top's gate-level run before
its first reset cannot fire it.

The top
-------

A tile's ports carry no sign of a further record until beat 2 has gone, so the top grants the follow-up without
knowing whether one waits. In the cycle in which beat 0 of a record reaches the receiver's port register, the
receiver asks the link control for a follow-up grant. The link control gives it ahead of the round-robin over the
normal requests, against a spare pool entry or as an exchange. Because every grant is answered with beat 0 exactly
two cycles after ``hb_accept``, beat 0 of a granted record reaches the top exactly three cycles after the grant
is decided, and at most one receiver asks for a follow-up grant in any cycle.

In the cycle after the pool takes the record before it, the receiver reads ``hb_request`` of the cycle after the
follow-up grant. High, the tile has taken the grant and its record follows. Low, the grant is void. A void
follow-up returns what it claimed: a spare entry, or its exchange, or, if a dispatch has settled that exchange
already, the entry that the dispatch freed, which then counts as spare. The receiver counts the grants whose
records the pool has not taken, up to two, and a void follow-up leaves the count. A normal grant still needs a
count of 0, so a tile has at most one record on the link and one granted behind it.

The credit for a handed-back context now returns when beat 0 reaches the receiver, two cycles earlier than in
release 1.1. The tile frees the context at the end of the cycle of beat 2. A dispatch with that credit is picked
one cycle after the credit returns at the earliest, and its beat 0 reaches the tile's pins two cycles after the
pick, a cycle after the context is free.

With the pool full, a hand-back from tile t is still granted only as an exchange with an entry that waits for
tile t. A normal grant keeps release 1.1's rule, no exchange pending for the tile. A follow-up may add a second
exchange for the record behind the one on the link, and each needs an entry of its own, so a follow-up exchange is
granted only while more entries wait for the tile than exchanges are pending for it. In the cycle after a credit
returns to a tile with a pending exchange, the pool dispatches to that tile alone: the register that closes a tile
in the cycle after its pick closes every other tile for that cycle, so the round-robin can only pick an entry that
waits for tile t. A dispatch to tile t in either of the two cycles before closes it instead, but that dispatch has
settled the exchange itself. The dispatch frees its entry at the edge that ends its cycle, which is the edge before
the record's beat 2 reaches the receiver, and the pool's take reads the free entries of the current cycle.

Every record is therefore taken by the pool in the cycle in which its beat 2 reaches the port register: at most
one record arrives in a cycle, a normal grant has claimed a free entry, and an exchange has been settled. This
matters only for a record with a follow-up grant behind it, whose beat 0 lands in the port register two cycles
later. The receiver keeps the release 1.1 hold of a record that the pool has not taken. Assertions report a record
with a follow-up grant behind it that is not taken at once, a beat that arrives while a record is held, two
follow-up requests or two void follow-ups in one cycle, and a credit above ``CONTEXTS``.

Cycle by cycle
--------------

Cycle numbers follow the interface document, where cycle A has ``hb_accept`` high at the tile's pins and beats
0, 1 and 2 are on the link in cycles A+2, A+3 and A+4. A register loaded "at the end" of a cycle holds the value
in the next one.

========= ===================================================== ===================================================
cycle     tile                                                  top
========= ===================================================== ===================================================
A+2       beat 0, ``hb_request`` low                            port registers take beat 0 at the end
A+3       beat 1                                                beat 0 in the port register, tag and coordinates
                                                                taken, credit returned, follow-up grant decided
                                                                and loaded into ``hb_accept``
A+4       beat 2, ``hb_accept`` high, ``request_seen`` set if   an exchanged record's tile is dispatched ahead of
          a context waits; the context is freed at the end      the round-robin, and the entry is freed at the end
A+5       OFFER, ``hb_request`` high, the grant counts          beat 2 in the port register, the pool takes the
                                                                record
A+6       beat 0 of the next record                             ``hb_request`` of A+5 read: the follow-up is
                                                                confirmed, or void and its claim returned
A+7       beat 1                                                next record's beat 0 in the port register, next
                                                                follow-up grant decided
========= ===================================================== ===================================================

Cases that meet
---------------

* Two records back to back with the pool full: both are exchanges. The first is settled by the dispatch in A+4,
  which the credit returned in A+3 pays for, and the follow-up needs a second waiting entry. With one waiting
  entry the follow-up is not granted, and the tile's second record is granted in the normal way once the pool has
  taken the first.
* A dispatch that picks a tile's last waiting entry in the cycle of an exchange grant that counts on it: the link
  control reads the pick from its register a cycle later, so the pick settles that exchange, and its entry goes to
  the exchanged record rather than to the spare count, as in release 1.1.
* A grant in the cycle in which the pool takes the last record: a normal grant reads the receiver's registered
  count, so it comes one cycle after the take, as in release 1.1. Only a follow-up grant can overlap a record that
  the pool has not yet taken.
* A follow-up and a normal grant for different tiles in one cycle: the follow-up wins, and the round-robin keeps
  its turn. A forced dispatch closes the other tiles for one cycle, and the pool's round-robin keeps its turn.
* A void follow-up: the tile had no context waiting in the cycle of beat 2. A context that finishes later raises
  ``hb_request`` and is granted normally once the count is 0.
* Reset in the middle of a record or between two records granted back to back: a reset clears the counts, the
  follow-up state, the pending exchanges and the returned-credit register together with the rest of the link
  state, and both records are lost on both sides, as every transfer in flight is in release 1.1. After a reset
  the tile's contexts are free, so the first hand-back is that of the first query dispatched after the next COMMIT,
  and it is granted in the normal way.
* Scan shift: the top's new registers are scan flops that the ECO adds to the top's chains.

Size
----

Synthesis of the patched RTL changes the tile's ``request_seen`` register alone, one gate. At the top the ECO adds,
for each tile, the receiver's follow-up and confirmation registers, the second bit of the exchange count and the
kind of the last follow-up, and one register for the void return, 33 flops, with the follow-up grant, the void
return, the credit's earlier return and the closing of the other tiles. The edit copies 770 gates into the top,
about 1.2% of its 63,000 cells, more than the 1% at which an ECO starts to cost more than it saves. It still
serves: the tile, which is eight of the block's nine placements, keeps its layout but for one gate and keeps its
outline, pins and abstract, and the top keeps its floorplan, pins, macros, power grid and clock tree, so the
chip's integration views change only at the top's netlist, parasitics and timing. A rebuilt top would be placed
and clocked anew and would need its closure of release 1.1 again. The top's repair after the edit sizes far more
cells than the edit adds, and the record of the ECO gives both (``runs/eco1.rst``).

Verification
------------

The locked benches run unchanged on the patched RTL as extra benches of the ECO's configurations. The ECO's own
benches are copies of them, patched in ``eco/eco1/``, which keep every run and add these:

============================ ========================================================================================
run                          content
============================ ========================================================================================
tile ``spacing``             every context finished before the first grant, each request granted at once and each
                             follow-up granted in the cycle of beat 2, printing ``FIGURE handback_spacing_cycles``,
                             the mean cycles between beat 0 of one record and the next; appended to ``protocol``
top ``rates``                the ``n64`` case timed from the first query taken to the last result, printing
                             ``FIGURE n64_cycles_per_result``, and the raster order of section `Rate`_ over the
                             sustained workload's coarse set, checked against the testbench's reference, printing
                             ``FIGURE raster_cycles_per_result``
top ``handbacks``            back-to-back hand-backs with the pool full and every context of one tile live, a reset
                             in the middle of a back-to-back pair, and the first query after the next COMMIT
                             accepted in the first cycle in which ``s_query_tready`` is high
============================ ========================================================================================

The RTL's assertions cover the take of a record with a follow-up grant behind it, the receiver's beats, the
follow-up requests, the void returns and the credit limit. ``make bench-assert`` runs every run of the ECO's
benches and of the release 1.1 benches with them.


The 1.1 GHz grade
=================

The 1.1 GHz grade is release 1.2's design for a faster product: the same RTL (release 1.1's with ECO 1's patch),
the same ports, tile outline, pins and pin order, top outline, port positions, macro placement and spine
floorplan, laid out anew at both levels with the core clock at 0.909 ns. It drops into the same slot of the chip.
The corner (SS, 0.63 V, 100 C), the 5% OCV, the uncertainties (30 ps setup, 8 ps hold), hold at FF, the external
delays at the top's ports, scan shift at 100 MHz and every other target stay those of the 1.0 GHz design. Release
1.2 itself stays as built. Its sign-off at SS left +45.2 ps in the tile and +38.1 ps in the top, and its flat timing
+26.0 ps (run M3), so it would run at about 1.03 GHz, set by the flat timing. Every path class below loses 91 ps
of a whole cycle or 45.5 ps of a half cycle at the grade's clock.

The grade's levels are ``fpi_tile_1100`` and ``fpi_top_1100``. Their constraints read the 1.0 GHz ones and redefine
only the core clock (and in the tile the half-cycle port budgets), and their layout settings hold only what differs
from the 1.0 GHz level's, each with its reason. Their limits are the 1.0 GHz design's with the period at 0.909 ns.

Budgets at 0.909 ns
-------------------

A tile's ports keep half a cycle on each side of the boundary, 454.5 ps. The top's port paths keep the external
delays, so the time inside the block shrinks by the whole 91 ps. An input's delay counts from the reference
register's clock arrival, which the timer takes late, while the port register's arrival is taken early, with no
common path credited. The derates therefore cost 5% of both latencies, about 49 ps at the top and 22 ps in the
tile, and the port register's distance from the mean arrival comes on top.

============================================ ========== ============ =========================================
path                                         1.0 GHz    1.1 GHz      at 1.1 GHz, after 30 ps of uncertainty
                                                                     and 5% OCV on both latencies
============================================ ========== ============ =========================================
tile port, inside the tile                   500 ps     454.5 ps     about 402 ps (latencies about 220 ps)
load stream into the top (500 ps outside)    500 ps     409 ps       about 330 ps (latencies about 490 ps)
query stream into the top (400 ps outside)   600 ps     509 ps       about 430 ps
result stream, ``m_result_tready`` (450 ps)  550 ps     459 ps       about 380 ps
reset, status and scan ports (500 ps)        500 ps     409 ps       about 330 ps
============================================ ========== ============ =========================================

The reset, status and scan ports keep the 500 ps outside that the 1.0 GHz design gives them, because the grade's
limits keep it. A scan input runs from the top's port into its tile with no register between, so the tile's
half cycle and the top's 500 ps overlap on it. Its setup is judged by the flat timing. Its hold at the tile's pin
is set by the top's wire and buffers, about 130 ps, which the tile's own constraints count as 0 ps, so the tile's
hold repair puts cells on it that its setup then pays for (three cells, 147 ps, in release 1.2's tile).

The node fetch keeps its three cycles from the request register to the lanes (section `Fetch pipeline`_), 2.73 ns
against the architecture's bound of five cycles (4.55 ns). Its two boundary crossings each give half a cycle to the
top. With the bank's view (218 ps clock-to-output, 50 ps setup and hold) and the 10% derate of a macro with only a
typical view, the wires and the write mux at the top keep:

================================================ ============ ============ ============ ============
path outside the tile                            request      read data    request      read data
                                                 1.0 GHz      1.0 GHz      1.1 GHz      1.1 GHz
================================================ ============ ============ ============ ============
half a cycle                                     500 ps       500 ps       454.5 ps     454.5 ps
setup uncertainty                                30 ps        30 ps        30 ps        30 ps
macro setup, derated                             55 ps        -            55 ps        -
macro clock-to-output, derated                   -            240 ps       -            240 ps
SRAM clocked before the tile's registers, SS     50 ps        -50 ps       50 ps        -50 ps
derates on the uncommon clock paths, SS          50 ps        50 ps        50 ps        50 ps
left for wires and the write mux                 315 ps       230 ps       269.5 ps     184.5 ps
================================================ ============ ============ ============ ============

The derates on the clock paths do not shrink with the period. A path between the top's registers or an SRAM and a
tile's registers has no common clock path below the root buffer, and both ends sit about 490 ps from ``clk`` at
SS, so 5% on each side costs about 50 ps, 5.5% of the grade's period against 5% of release 1.2's. Inside a tile
the common path reaches the leaf buffers' parents, and the derates cost about 10 ps.

The feature macros' read data reaches the blend's registers in a whole cycle: 909 ps less 30 ps of uncertainty,
240 ps of derated clock-to-output and about 38 ps of derates on both clock paths, plus the macro's lead over the
capturing registers, about 14 ps, leaves about 614 ps of wire and logic (705 ps at 1.0 GHz).

The prune decision stays one cycle (cycle t of the fetch pipeline), in which the scheduler picks a context, the
context compares its top stack entry's 26-bit bound against its third-best distance, and the request register
loads. Cycle 5 of the resume walker makes the same compare inside a four-term difference. Both must meet 909 ps
less 30 ps of uncertainty and about 35 ps of clock skew and derates, about 845 ps from the clock to the setup
of the capturing register. The RTL keeps the decision in one cycle, as the architecture fixes it.

Hold stays at FF with 8 ps of uncertainty. The grade's trees are built anew, so release 1.2's hold figures (tile
+10.4 ps, top +13.5 ps, flat +12.1 ps at FF) do not carry over. Each level repairs hold at SS and FF with the 1.0
GHz margins (10 ps at the clock-tree stage, 15 ps at global route). The tile keeps its margin because hold inside
a tile read 4 to 6 ps worse in flat timing than alone in the closure of release 1.0, though release 1.2's read the
same (+12.1 ps). The SRAMs' 50 ps of hold at every corner is met, as
in release 1.2, mostly by the taps that clock each SRAM before the top's registers.

Power and drop
--------------

Dynamic power follows the clock, and leakage does not. On the power-virus window at TT release 1.2 drew 9.23 mW in
the tile and 157.7 mW in the whole block (run M3). Leakage was 0.2% of the tile's power at TT in its first routed
run, with 3% SLVT cells, and an SLVT cell leaks much more than an RVT one, so even with several times the SLVT
cells it stays a few percent. The grade is therefore expected at about 10.2 mW a tile and 174 mW for the block. The
static drop is linear in the current, so the tile's worst rail goes from 0.317% to about 0.35% of its 0.8% share
and the top's from 1.116% to about 1.23% of its 1.6% share. No change to the grid or the bumps is planned.

Implementation plan
-------------------

Both levels run the 1.0 GHz flow's stages, with the differences below. Release 1.2's layouts at 0.909 ns (run N1,
flow extraction) show what must be gained.

====================== ========================================== ============ ===============================
level                  worst path at SS, 0.909 ns                 miss         where it is lost
====================== ========================================== ============ ===============================
tile                   ``lane_context`` to ``u_merge.ahead_q``    63.4 ps      36.5 ps of clock, the launch
                                                                  (about 46    behind a context's clock gate
                                                                  at sign-off) and the capture on a free
                                                                               branch; 276 ps in six cells
                                                                               that are not SLVT
tile                   a context's ``best2`` to                   40.4 ps      30.7 ps of clock, 888.7 ps of
                       ``u_fetch.bank_addr`` (prune decision)                  logic and setup
top                    hand-back beat to a pool entry's           65.0 ps      four hold cells (114 ps) on a
                       ``coords``                                 (about 53    register with 105 ps of hold
                                                                  at sign-off) slack at FF
top                    blend sums, the reciprocal, the walkers    46 to 58 ps  adder ripples
top                    ``rst_n``, ``s_load_tvalid``,              25.7 to      82 to 89 ps of clock on each,
                       ``m_result_tready`` into their registers   31.5 ps      and hold cells
flat                   the top's worst, and ``scan_in`` into a    65.0 and     as above, and the tile's hold
                       tile                                       11.4 ps      cells on the scan input
====================== ========================================== ============ ===============================

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (45
ps) at each level and in flat timing, before a level goes on to its clock tree and routing. That alone is not
enough, because placement times ideal clocks, and at 1.0 GHz the tile lost 14 ps and the top 26 ps from
placement to route. The plan therefore aims at a placed slack of at least +15 ps in the tile and +30 ps at the
top, and reads every level again after its clock-tree stage, where the skew on the worst paths and the clock on
the port paths appear. The classes read first after placement are the merge's comparisons, the prune decision
into ``u_fetch.bank_addr``, the lanes' squarers and adders, the resume walker's cycle 5 (``choose_qualify``), the
pool's entries and the input ports' registers.

============================= ============================================== ==============================================
item                          tile                                           top
============================= ============================================== ==============================================
synthesis                     patched RTL at 0.909 ns, the 1.0 GHz effort     patched RTL at 0.909 ns against the grade
                              and leakage price                               tile's views, the same settings
outline                       release 1.2's 98.82 x 65.88 um, fixed in the    unchanged (the floorplan script fixes the die,
                              settings, since the floorplan would otherwise   ports, macros and spine)
                              size it from the grade's synthesized area
SLVT cells                    spent by the repairs on the missing paths       the same; aim at most 22% of all the top's
                              only; aim at most 20% after routing (4.5% in    cells after routing (11.4% in release 1.2,
                              release 1.2)                                    about 1,200 of them clock buffers)
clock tree                    the 1.0 GHz tree, skew aim 40 ps, latency       the same four parts; the tiles' insertion
                              about 220 ps at SS                              comes from the grade tile's views, and the
                                                                              stage aligns the top's registers to it
placement and repair margins  density 0.66; setup margin 10 ps; hold 10 ps    the 1.0 GHz top's
                              at the tree stage and 15 ps at global route
============================= ============================================== ==============================================

The SLVT share is counted after each stage by the flow's cell-mix report and held to 28% of cells at each level by
``make targets``. If a level passes its aim, the repairs' threshold swaps are limited before the flow goes on.
Synthesis at 0.909 ns left the tile's carry chain of the distance lanes' 26-bit add and the merge's comparisons
behind the 108-load select of ``lane_context`` as its worst paths (-41.5 ps and -38.7 ps against synthesis's own
wire estimate).

The misses are closed at their causes, in this order. Hold cells are given back after each hold repair where the
hold slack allows, above all on a pool entry's data and on the input ports. Registers that capture a missing
path on a free clock branch, the merge's ``ahead_q`` and the fetch's ``bank_addr`` in the tile and the input
ports' registers at the top, are clocked later where their own outputs have room (useful skew). The tile's scan
inputs take the top's wire as their minimum input delay, so that its hold repair adds no cells that setup pays
for. SLVT cells take the rest. A path that the implementation cannot close is recorded with the RTL change that
would close it, for a later release, since the grade changes no RTL.


Status of the grade
-------------------

Runs T1 to T3 (``runs/grade_1100.rst``) built both levels at 0.909 ns. The tile closed with the 1.0 GHz settings
and passed every check of its sign-off but ``record`` (setup +38.2 ps at SS, hold +9.3 ps at FF). Two differences
from the 1.0 GHz design followed from the runs: the tile's four scan inputs that the top drives from its ports
take 50 ps as their shortest delay outside (row G5), and the top's port buffers are SLVT BUFx4f, because the ECO
stage's RVT BUFx2 on ``rst_n`` cost 63 ps across the die. The top then met setup (+17.3 ps) and hold (+14.1 ps)
at sign-off. Run T5 places every pin of both levels from release 1.2's layouts, so the pins, ports and macros are release
1.2's. Both levels then meet setup and hold at sign-off (tile +38.8 and +11.3 ps, top +25.3 and +13.2 ps) and flat
timing passes (+6.5 ps setup, +2.4 ps hold). Still open are 14 end-of-line faults on M5 at the tiles' inner edges
in the top's routing, whose cause is not traced, and a recorded sign-off of both levels.

Implementation status
=====================

Both levels are signed off as release 1.2.2, commit ``c85bd65``. One ``make signoff`` from a fresh clone of
that commit with an empty build folder (run C3) built them from the RTL to GDS, gave SIGNOFF PASS at the tile
(28 checks) and at the top (29 checks), and passed every script of the project's own
(``runs/release_1_2_2.rst``). The tile's GDS is that of release 1.2.1. The pending list holds one row, of the 1.1 GHz grade. The figures of earlier
releases are in the release notes.

========================================== ============== ============== ==============
figure, run C3                             tile           top            limit
========================================== ============== ============== ==============
setup WNS, ``func`` at SS                  +56.0 ps       +17.4 ps       0
hold WNS at FF, both modes                 +11.6 ps       +14.3 ps       0
clock skew over the level's registers      28.2 ps        42.4 ps        80 ps, 100 ps
skew across the block, flat, SS and FF                    42.2, 42.8 ps  100 ps
mean clock latency at SS                   235.9 ps       471.3 ps
power on the virus window, TT              9.13 mW        157.1 mW
static drop, worst rail                    0.310%         1.104%         0.8%, 1.6%
placed cells                               24,001         66,037
SLVT share of cells                        3.3%           7.9%           28%
mutants caught, all                        30 of 30       27 of 30       26 of 30
lines and branches covered                 100%           100%           90%
========================================== ============== ============== ==============

The top's timing figures, its power and its drop are estimates, because the SRAMs have typical-only views. The
top's worst setup path, at the top and in the flat timing, is the budget path from ``rst_n`` into the reset
register ``u_reset.hold[1]``.

In run C3 the ``rtl`` check proved all 5,529 of the tile's registers equal to the RTL, with the merge's comparison
registers listed as retimed in ``signoff/fpi_tile.toml`` because synthesis restructures the comparisons that feed
them. At the top, 1,225 of 49,729 compare points rest on the check's random runs, as its note says. The ASAP7 DRC
deck ran on 36 of the tile's 70 windows and 249 of the top's 1,242, and without an LVS deck the metal was traced
to the cells' pins only.

The top's third layout (``runs/top_route_third.rst``) stitches each chain from its scan input into its tile, with
the scan inputs on M7 across their tiles, and routes against a tile abstract whose windows clear each pin's
end-of-line keep-out. Its detailed route ends with no violation. The ECO stage buffers the one input port that met
a gate directly and mends one port register whose clock arrived 62 ps after the mean in run G1.


RTL freeze
----------

The RTL of both levels was frozen at commit ``38edcee`` (``runs/tile_coverage.rst``, ``runs/top_coverage.rst``),
and CI checks coverage from this freeze on. After it, an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. Commit ``628c2b7`` applies ECO 1's RTL patch, and commit
``016f015`` mends the faults of design review rows F1 to F4. The benches reach 100% of the RTL's lines and
branches at release 1.2.2 (run C3).

Verification
============

The specification and the reference model come first. The model in ``model/`` contains the tree builder, the
bit-exact search, weights and blend, and the case generator, and it writes the cases in ``tests/cases/`` that the
testbenches read (``model/README.rst``). The top testbench is written from the interface document by someone other
than the RTL's author. Both testbenches are self-checking against the model's cases, have a watchdog, end in BENCH
PASS and run in Verilator through the sign-off command. ``design.json`` and ``designs/fpi_tile.json`` list the
twelve runs of ECO 1's benches, and the sign-off configurations add the release 1.1 benches and the benches
below as extra benches, each with its plusargs. The last rows of each table below are the
runs of the reset bench ``fpi_top_reset_tb`` (``load_reset``, ``result_reset`` and ``shift``) and of the wait
benches ``fpi_top_wait_tb`` and ``fpi_tile_wait_tb``.

============== =========================================================================================
top run        content
============== =========================================================================================
workload       the sustained workload, printing ``FIGURE cycles_per_result`` and ``FIGURE contexts`` (the
               only run that prints them)
virus          the power-virus load of section `Power-virus runs`_: 768 queries, each searching one subtree
               of 31 rows in full, with results always taken, printing its window for power and failing
               below the bounds
resets         reset while idle, with queries in flight after 20 cycles of result stall, and for one cycle in
               mid-traffic, with both sources offering through the reset and in its first cycle after. The
               stalled searches have not finished at that reset, so no result is offered then, and the
               scoreboard does not check the result port's data, user and last rules from cycle a+1 to b+5
               of a reset
reset_load     a reset at beat 10 of a load packet whose payload looks like headers, once with the source
               continuing and once restarting at a header
frames         a reload with the first new query and the first load beat offered in the same cycle, a NOP
               right behind the COMMIT, and a bound on the reload's waiting cycles once the block has drained
malformed      first after power-up with no NOP, the ``resync`` case, whose leading BEGIN RESYNC takes, so
               that its first COMMIT faults, and which sends BANK and FEATURE packets to targets out of range
               and packets whose faulty beats carry rows that its queries read. Then ``limits``, a search of
               exactly 64 fetches and a chain of nine interior rows in every tile and context, the three
               error exits plain, behind a full stall and in bursts, and the load faults of ``packets``
small          coarse sets of 64 and 256 points with shallow upper trees, queries on and beside every split,
               two points, one point (``few1``), no point, duplicated points, and ``leaf_depths``, whose upper
               leaves lie at depths 2, 3 and 6
shapes         queries on coarse points, all points in one tile, uniform and clustered sets, with queries on
               and beside the splits
backpressure   the pool and every context filled under a long result stall (88 queries in flight), then
               drained under random long stalls, twice, and the same case again in bursts
stalls         the sustained workload and split queries under random long result stalls
load_reset     load beats taken one to several cycles before a reset, also within a packet, all written,
               which queries after NOP, BEGIN and COMMIT check
result_reset   a result offered and held by ``m_result_tready`` low at resets of one and of three cycles,
               with the result port checked in every cycle from a+1 to b+7 and an access in cycle b+1. In
               cycle a+1 the port must show the held result with ``m_result_tlast`` high or 0 on all three
               signals, and later 0 on all three. A control run in ``make bench-assert`` shows the check
               tdata and tuser 0 with ``m_result_tlast`` high in cycle a+1, and must fail
shift          queries, then scan shift at 10 ns with random scan and stream inputs and a reset at its
               end, with every assertion on, then a reload and queries
one_tile       160 coarse points in one-row leaves, every upper leaf owned by tile 0, with 400 queries
               offered every cycle. A query of V upper-leaf visits must leave within (V+1) x 256 + 135
               cycles of its acceptance, passed by at most 30 x V later queries, because at every visit at
               most 23 other entries and 7 other contexts can go ahead of it
one_point      1,024 coarse points and 1,200 queries near a split between leaves of tiles 0 and 1, with the
               bounds of ``one_tile``
============== =========================================================================================

============== =========================================================================================
tile run       content
============== =========================================================================================
virus          the tile's power-virus load of section `Power-virus runs`_, with every record sent again as
               soon as it returns, failing below the bounds
search         the model's search cases, every record sent twice, the second time shuffled
few            rows with fewer than five points and stray points beyond each count
deep           a nine-level chain that fills the stack without an error
edges          the model's ``edges`` case: pops at the prune threshold and one either side, distances above
               2^24 and 2^25, searches of exactly 64 and of 65 fetches, and full rows with counts 6 and 7
err_overflow   a ten-level chain, the stack overflow exit
err_loop       rows whose children lead back to them, ending on the fetch count or the overflow exit
err_row63      an interior row 63 and a left child of 63, the child range exit
reset_idle     resets with nothing in flight, each followed by a dispatch in its first cycle
reset_traffic  resets with every context live and a hand-back on the link
reset_pulse    one-cycle resets in each hand-back beat
protocol       idle beats, stray beats, first-beat restarts, stray grants, and grants held back until every
               context waits to hand back
handback_order 600 one-row records that finish faster than they are handed back, with grants 12 to 20
               cycles late, with follow-ups, and prompt. Each record must leave within 22 + 8 x (longest
               grant wait + 5) cycles of its beat 0, passed by at most 13 later records
============== =========================================================================================

Every tile run but ``search`` fills the bank fields that the tile must ignore with noise. Every two-pass tile run
ends with 16 searches that run alone, whose bank reads must follow the model's row order, with a descent's near
child read 4 cycles after its parent and a leaf's next kept pop read 9 cycles after it. Each counterexample that a
run finds stays as a run. The ``workload`` run gives the sustained figure of section `Function`_.

The sign-off command builds the benches without the RTL's assertions. ``make bench-assert`` runs every run of
both benches in the simulator with the assertions of section `Result path`_ checked, and fails a run that prints
a failed assertion or lacks BENCH PASS. The tile's runs check its ``grant_spacing`` assertion as well.

The sign-off command also runs the benches on both netlists of each level from three random states and from all
ones, and draws mutants, which the benches must catch. Coverage must reach 90% of lines and branches at both levels
from RTL freeze on.

=============================== ====================== ====================== =================================
figure                          tile                   top                    record
=============================== ====================== ====================== =================================
lines covered                   306 of 306             1,192 of 1,192         ``runs/tile_coverage.rst``,
                                                                              ``runs/top_coverage.rst``
branches covered                109 of 109             388 of 388             the same
mutants caught, all             30 of 30               27 of 30               the same
mutants caught, control         20 of 20               20 of 20               the same
gate-level runs                 24 of 24               not run                ``runs/tile_signoff_first.rst``
=============================== ====================== ====================== =================================

The top's coverage excludes one branch of the tile's dispatch receiver, a beat 0 that finds no free context, which
only a dispatch without a credit reaches. The top's three surviving mutants cannot be seen at its ports
(``runs/top_coverage.rst``).

The project's own scripts cover the rest:

* a gate-level scan shift simulation that shifts a pattern through every chain of a level's netlist and checks
  it at every ``scan_out`` (``make scan-shift``, ``NETLIST_STAGE=final`` for the routed netlist),
* a short four-state simulation of the synthesized netlist in which no control output is unknown after reset,
  with the upper tree left unknown (``make reset-x``),
* flat timing across the hierarchy in both modes at SS and FF, with each tile read by its instance path, and hold
  on the shift paths behind clock gates with ``scan_en`` free (``make flat-timing``),
* the targets that the command does not measure: SLVT share, outline and starting utilization, rows, channels, pin
  sides and M6 band use (``make targets``), and the floorplan and scan settings of each placed level
  (``make check-floorplan``).

The following are not covered in full. DRC is sampled by the sign-off command on 249 of the top's 1,242 windows of 10 um and on 36 of
the tile's 70, and without an LVS deck the metal is traced to the cells' pins only. The SRAMs have typical
timing views only.


Power-virus runs
----------------

The ``virus`` run of each bench gives the activity for power. The specification asks for at least 2,000 cycles
in which every tile fetches each cycle with all contexts live, the query coordinates toggle in every lane, and the
weight unit stays busy. Each bench measures what it can see of this load over the run's window and fails the run
below the bounds in the table. The tiles inside the top are measured by a monitor beside the top bench, which
``make bench-assert`` runs on the virus run with the RTL's assertions and fails below the same bounds.

The top's window opens at the first result that leaves once 88 queries are in flight, enough to fill the pool
and every context, and closes when the last query is taken, so that every unit works in steady state inside it.
The run prints it as ``virus_start_ns`` and ``virus_end_ns``, which the power check reads. The tile's window runs
from the first to the last cycle in which every context holds a record. The tile's run prints it under the same
names, and the tile's power check reads that window too.

=================================== ========= ========= ============= ============= ==========================
figure over the window              tile      top       tile          top           checked by
                                    bound     bound     measured      measured
=================================== ========= ========= ============= ============= ==========================
cycles                              2,000     2,000     6,813         2,708         both benches
fetch share, each tile              0.95      0.92      0.979         0.942 to      tile bench, top monitor
                                                                      0.951
live contexts of 8, each tile       7.5       7.5       7.82          7.66 to 7.68  tile bench, top monitor
weight unit busy share                        0.95                    0.988         top bench and monitor
query coordinate bits toggled                 36 of 36                36            top bench
lane query toggles a bit a cycle              0.4                     0.51 to 0.58  top monitor
=================================== ========= ========= ============= ============= ==========================

The measured figures come from ``runs/virus_load.rst``.

A tile's fetch share is the share of cycles with a read of its bank, of which it makes one a cycle at most. It
stays below 1 for two reasons. A context is empty for about 8 to 10 cycles around each hand-back (the grant, three
hand-back beats, the credit's return and three dispatch beats), and after a leaf row it can fetch again only 9
cycles after its grant, so a tile with one context missing sometimes has none ready. At the top, the blend also
takes only one result every 4 cycles, so that eight tiles can fetch in every cycle only if a query costs exactly
32 fetches. A search that reads a whole subtree reads an odd number of rows, because every interior row has two
children. The virus case reads 31, which allows at most 31/32 of the cycles at the blend's floor, and 33 would
leave the weight unit idle instead. The top's bound is the tile's bound times 31/32.

A context is live while it holds a query. The tile bench counts a record from its last dispatch beat to the grant
of its hand-back, and the top's monitor counts the contexts that are not free. A search of 31 rows keeps a context
for about 250 cycles when eight contexts share the fetch port, against the 8 to 10 empty cycles, which gives
about 7.7 of 8. The bound is 7.5.

The weight unit takes a completed query in the last cycle of each 4-cycle frame, with ``done_valid`` and
``done_ready`` both high, and works on it through the next frame. Its busy share is therefore 4 cycles for every
query taken, over the cycles of the window. At the top's fetch bound, the tiles complete 8 x 0.92/31 = 0.237
queries a cycle, which keeps the weight unit busy in 0.95 of the cycles. The bench counts the results that leave
the result port in the window instead, each of which was one frame of the weight unit, and fails the run on any
cycle of result backpressure inside the window. Both counts gave the same share.

The query coordinates toggle in a tile's lanes when consecutive fetches belong to queries at different points.
The case sends each tile's queries alternately to the two centres of its octant's shell pair (for example
``0x3FF`` and ``0x400`` on every axis), so bits 10 to 0 of every coordinate toggle in every tile, and bit 11
toggles on the query bus, where each query is followed by one of the opposite octant. The top bench checks that
all 36 coordinate bits toggle at the query port inside the window. With about four contexts at each centre and
round-robin grants, about half of a tile's fetches follow one at the other centre, which toggles 33 of the 36
bits of the lane query register, about 0.46 toggles a bit a cycle. The bound is 0.4.

A bench may not look inside the design, so the top bench sees the tiles only through the queries in flight, and
fails when fewer than 64 are in flight inside the window. The fetch share, live contexts and lane toggles of the
tiles inside the top are measured by a monitor beside the same bench (``tb/top/fpi_top_virus_monitor.sv``, with
``tb/top/fpi_top_virus_harness.sv`` as the simulation's top). It probes each tile's bank read, its contexts'
free flags and its lane query register, and the weight unit's intake, and it reports an error below the bounds.
The monitor is not part of the sign-off bench, and ``runs/virus_load.rst`` gives the command that runs it.
