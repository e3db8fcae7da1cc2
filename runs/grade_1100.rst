==========================
1.1 GHz grade, release 1.3
==========================

The 1.1 GHz grade lays out release 1.2's RTL anew at both levels with the core clock at 0.909 ns, in release
1.2's outlines (specification, section "The 1.1 GHz grade"). Its levels are ``fpi_tile_1100`` and
``fpi_top_1100``. Figures are those of the flow's own extraction unless a run names sign-off.

Run N1: releases 1.1 and 1.2 rebuilt, and their paths at 0.909 ns
------------------------------------------------------------------

The grade adds a fixed outline to the floorplan stage (``die_size``, set only by the grade's settings) and grade
rules to the Makefile, both read by the builds of releases 1.1 and 1.2. Run N1 is one build of those releases'
layouts from commit ``9757373``, the first with these changes, in a fresh clone with an empty build folder and the
lock beside it (``make -j 3 eco-tile eco-top gds LEVEL=fpi_top``, 61 minutes with 4 threads a tool).

.. code-block:: text

   fpi_top_eco1/final/layout.def   009aaa26e19afe3a...   run M3: 009aaa26...   same
   fpi_tile/final/layout.def       b7b4eb9a1c8dfd7e...   commit aa06b33, same machine: b7b4eb9a...   same
   fpi_tile/final/layout.gds       e287aae3f32cb459...   commit aa06b33, same machine: e287aae3...   same

Release 1.2's top has the DEF of run M3, and the tile's DEF and GDS are the same as those that commit ``aa06b33``,
the last one before the grade, builds on this machine. So the two releases rebuild as before. The tile's GDS
differs from the checksum that release 1.1's record gives (``4f76f988...``, runs J2 and L2 on an earlier
machine) for both commits alike, which the grade's changes therefore do not cause. That difference was not
traced further.

On run N1's routed layouts, release 1.2's paths were timed at 0.909 ns with the grade's constraints and the flow's
extraction, the levels each in one timer session a corner and the block by ``make eco-flat-timing
FLAT_GRADE=_1100``. At 1.0 GHz the flow's extraction read 17.6 ps less setup slack than sign-off in the tile
(+27.6 against +45.2 ps) and about as much in the top.

============================================================ ============ ==============================
path at SS, 0.909 ns                                         slack        at 1.0 GHz, less 91 or 45.5 ps
============================================================ ============ ==============================
tile, ``lane_context`` to ``u_merge.ahead_q[1][7]``          -63.4 ps     the tile's worst
tile, context's ``best2`` to ``u_fetch.bank_addr[1]``        -40.4 ps     prune decision to the request
tile, lane squarer ``cross_product[10]``                     -11.9 ps
tile, ``u_hand_back.hb_data[56]`` to its port                +105.6 ps
tile, ``bank_row[62]`` to ``u_fetch.row[62]``                +164.9 ps
top, pool entry ``coords[3]``                                -65.0 ps     the top's worst
top, blend sums and the weight unit's reciprocal             -57.8 ps     down to -46 ps on many
top, ``s_load_tvalid`` into the arbiter's ready register     -25.7 ps     409 ps inside
top, ``rst_n`` into the reset register                       -31.5 ps     409 ps inside
top, ``m_result_tready`` input                               -27.3 ps     459 ps inside
top, ``scan_in[3]`` into tile 0                              -16.7 ps     409 ps inside
top, query input                                             +6.9 ps      509 ps inside
top, result output                                           +48.5 ps     459 ps inside
top, bank read data to a tile's ``bank_row``                 +410.7 ps
top, a tile's request to its bank                            +144.7 ps
flat, setup at SS                                            -65.0 ps
flat, boundary setup at SS                                   -11.4 ps     ``scan_in[3]`` into tile 0
flat, hold at FF                                             +12.1 ps     skew across the block 51.6 ps
============================================================ ============ ==============================

On the tile's two worst classes the capture register's clock arrives 42 to 48 ps before the launch register's
(``lane_context`` at 251.6 ps against ``ahead_q`` at 203.9 ps), because the launch registers sit behind the
contexts' clock gates and the capture registers on free branches. The merge's data path is 885 ps through 27
cells, a ripple of AO332 and OA332 gates that compares the eight entries' 26-bit distances.

Run T1: both levels at the grade's clock with the 1.0 GHz settings
-------------------------------------------------------------------

Run T1 builds both grade levels from commit ``782f14e``, the first after the review, in the working build with
the 1.0 GHz flow's settings and only the tile's outline fixed (``make place``, then ``make grade-tile`` and, once
the placements had met the gate, ``make grade-top``).

============================================ ================= ================= =========================
stage, SS setup / FF hold (flow)             tile              top               flat
============================================ ================= ================= =========================
synthesis, 0.909 ns                          -41.5 ps          (estimate only)
placement, ideal clocks                      +26.4 ps          +26.2 ps          +13.2 ps (tile routed)
clock tree                                   +27.2 / +10.0 ps  -44.4 / +10.0 ps
global route                                 +22.4 / +15.0 ps  -60.8 / -2.9 ps
routed and extracted, before the ECO         +28.3 / +8.2 ps   -62.9 / +6.2 ps
final                                        +28.3 / +8.2 ps   -23.6 / +13.8 ps
============================================ ================= ================= =========================

Both placements met the gate of 5% of the period (-45 ps) with room, and the tile the review's aim of +15 ps.
The top came 4 ps short of its aim of +30 ps and went on, to read its clock-tree stage. The tile closed at once:
synthesis at 0.909 ns and the tree built at the grade's clock took the merge's paths from release 1.2's -63.4 ps
at 0.909 ns to +28.3 ps, so the class of row G4 closed without useful skew. Its sign-off run (``signoff run -j 6
signoff/fpi_tile_1100.toml``, not recorded) passed 27 checks with setup +34.4 ps at SS and hold +8.8 ps at FF,
and failed only ``record``, which needs a run with ``--record``.

The top lost 70 ps from placement to its clock tree. Its worst paths after the ECO were the scan inputs into the
tiles (``scan_in[0]`` into tile 0 at -23.6 ps, 11 of the 15 failing endpoints), the class of row G5: the tile's
view carries its hold cells between the pin and the first flop of each chain (three cells, 164.5 ps at SS on
``scan_in[0]``), which the tile had added against a shortest delay of 0 ps outside. At FF the top's port, buffer
and wire give at least 57.7 ps (``scan_in[0]`` into tile 0: 26.1, 29.1 and 2.4 ps), and a tile's odd scan inputs
are its own scan outputs. The next were ``status_busy`` (-3.4 ps) and the blend's sums (-2.4 ps).

Run T2: the scan inputs' shortest delay
---------------------------------------

Run T2 (commit ``81a260c``) gives the four scan inputs that the top drives from its ports a shortest delay of
50 ps outside the tile in its functional, flow and shift constraints, and the tile's port budgets take the same,
every other input keeping 0. Both levels were built again (``make grade-top``).

============================================ ================= ================= =========================
stage, SS setup / FF hold (flow)             tile              top
============================================ ================= ================= =========================
placement, ideal clocks                      +26.4 ps          +23.5 ps
clock tree                                   +27.2 / +10.0 ps  -8.7 / +10.0 ps
global route                                 +23.6 / +15.0 ps  +5.2 / -9.5 ps
routed and extracted, before the ECO         +31.0 / +8.9 ps   -26.7 / -4.6 ps
final                                        +31.0 / +8.9 ps   -18.8 / +13.5 ps
============================================ ================= ================= =========================

The scan-input class closed at the top: no scan input is among its failing endpoints. The top's clock-tree
stage lost 32 ps instead of 70. What is left is the class of row G1, the input ports' registers: ``rst_n`` into
``u_result_path.port_rst_n`` (-18.8 ps), ``s_load_tvalid`` into ``u_stream_arbiter.s_load_tready`` (-6.6 ps),
``rst_n`` into ``u_reset.tile_rst_n`` (-6.2 ps), ``m_result_tready`` into ``u_result_path.u_egress.count[1]``
(-3.8 ps) and ``s_query_tvalid`` into its ready register (-0.3 ps). ``rst_n`` reaches ``port_rst_n`` beside the
result port across the die: 43 ps of port, 63 ps of port buffer and ten inverters (187 ps), after the reference
register's late arrival of 530 ps, against the register's early arrival of 456 ps.

The tile's sign-off run on T2 (``signoff run -j 8 signoff/fpi_tile_1100.toml``, not recorded) passed 27 checks
and failed only ``record``:

.. code-block:: text

   PASS  slack        setup/func/SS 0.038201 ns, g_lane[1].u_lane.candidate[3]$_DFF_P_/QN to u_merge.ahead_q[4][6]$_DFF_P_/D
                      hold/func/FF 0.00929 ns
   PASS  clocks       skew 22.4 ps, latency 236.9 ps, port registers within 7.0 ps of the mean, slew 31.4 ps at TT
   PASS  ir           drop/VDD 0.29929 %, drop/VSS 0.31714 % (at most 0.8)
   PASS  power        10.10 mW on the run test=virus, mode func, corner TT (leakage 0.020 mW)
   PASS  mutants      30 of 30 caught
   ERROR record       runs/signoff.csv has no row for fpi_tile_1100: run once with --record, and commit it

Run T2's top at sign-off
------------------------

The top's sign-off run on T2 (``signoff run -j 12 signoff/fpi_top_1100.toml``, not recorded) failed four checks:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.016486 ns, rst_n to u_result_path.port_rst_n$_DFF_P_/D; 4 of 34605 endpoints miss, by 0.02502 ns in all
   FAIL  routing      rules/Lef58EolKeepOut/M5: 16, _014413_ and inst:u_tile1 at 122.964 65.680 um, _014491_ and inst:u_tile0 at 13.380 65.680 um, ...
   FAIL  levels       fpi_tile: build/signoff/fpi_tile_1100/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for fpi_top_1100

``levels`` and ``record`` fail until both levels' runs are recorded, which only ``make signoff`` does. The 16
end-of-line faults on M5 lie at the inner edge of every tile, 13.4 to 17.6 um from its west end, two or three a
tile, between a net of the top and the tile; release 1.2's top had none. Their cause is not known (see run T5 below). The slack miss was the ECO stage's port buffer on
``rst_n``, an RVT BUFx2 of 63 ps at the start of the wire across the die.

Run T3: faster port buffers at the top
--------------------------------------

Run T3 (commit ``b0b947c``) makes the top's port buffers SLVT BUFx4f, in the grade's settings, and builds the top
again in a build folder of its own from the same tile (its DEF is T2's, to the byte).

============================================ ================= =========================
stage, SS setup / FF hold (flow)             top               flat
============================================ ================= =========================
clock tree                                   -2.5 / +10.0 ps
global route                                 +13.6 / -6.8 ps
routed and extracted, before the ECO         +21.0 / -2.0 ps
final                                        +18.8 / +14.3 ps  +15.7 / -5.7 ps
============================================ ================= =========================

The top now meets setup and hold in the flow with 64,152 cells, 17.0% of them SLVT. The input ports' class is
closed there: the worst endpoints are the load unit's ``beat_data`` at +18.8 ps. Flat timing (``make flat-timing
FLAT_GRADE=_1100`` on T3's layouts) meets setup (+15.7 ps at SS, boundary +67.1 ps) but misses hold at FF by 5.7
ps (-35.2 ps in all), on the load stream's paths from ``s_load_tdata`` into ``u_load_unit.beat_data`` (the five worst
reported). In flat timing the reference
register is the block's, and the skew across the block grew from release 1.2's 54.0 ps to 84.1 ps at SS (81.8 ps
at FF), between the pool's registers (latest) and the tiles' (earliest), so the reference arrives about 80 ps
before the load unit's registers at FF. The top's clock-tree stage aligned its registers 6 delay cells later
than the tiles' (mean 481.6 ps at SS); the grade tile's insertion (236.9 ps at SS) is about 17 ps over release
1.2's. The next run moves the top's register tree back towards the tiles, which is the same fix as release 1.1's
``register_clock_lead`` (section "Clock tree of the top" of the specification).

The top's sign-off run on T3 (``signoff run -j 14 -D build=BUILD signoff/fpi_top_1100.toml``, not recorded) passed
27 checks and failed three:

.. code-block:: text

   PASS  slack        setup/func/SS 0.017299 ns, s_load_tdata[57] to u_load_unit.beat_data[57]$_DFF_P_/D; hold 0.014127 ns at FF
   PASS  clocks       skew 36.4 ps, latency 496.2 ps, port registers within 12.0 ps of the mean, slew 34.5 ps at TT
   PASS  ir           drop/VDD 1.0876 %, drop/VSS 1.2174 % (at most 1.6)
   PASS  power        170.11 mW on the run test=virus at TT (the top's own cells 20.43 mW, leakage 1.71 mW)
   FAIL  routing      rules/Lef58EolKeepOut/M5: 18, _014413_ and inst:u_tile1 at 122.964 65.680 um, ...
   FAIL  levels       fpi_tile: build/signoff/fpi_tile_1100/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for fpi_top_1100

Setup and hold now pass at sign-off. The M5 end-of-line faults at the tiles' inner edges are the same places as
T2's (18 against 16), so the faster port buffers did not cause them. Still open after T3: those faults and the pins
that cause them, the flat hold at FF on the load stream's inputs, and a recorded ``make signoff`` of both levels.

Figures of the grade against release 1.2
----------------------------------------

Release 1.2's figures are run M3's sign-off (``runs/eco1.rst``) and, where M3 did not record them, run N1's
sign-off timing and power runs on the same layouts. The grade's are T2's tile and T3's top, from their sign-off
runs above, which were not recorded. Flow figures are marked.

============================================== ============================ ============================
figure                                         release 1.2, 1.0 GHz         grade, 0.909 ns
============================================== ============================ ============================
tile setup WNS at SS, TNS                      +45.2 ps, 0                  +38.2 ps, 0
tile hold WNS at FF                            +10.4 ps                     +9.3 ps
top setup WNS at SS, TNS                       +38.1 ps, 0                  +17.3 ps, 0
top hold WNS at FF                             +13.5 ps                     +14.1 ps
flat setup at SS, hold at FF                   +26.0 ps, +12.1 ps           +15.7 ps, -5.7 ps (T3)
SLVT share, tile and top                       4.5%, 11.4%                  5.0%, 17.0%
placed cells, tile and top                     24,091, 65,003               24,038, 64,152
tile starting utilization, kept outline        57.7%                        57.8%
power on the virus run at TT, tile             9.23 mW, leakage 0.24%       10.10 mW, leakage 0.20%
power on the virus run at TT, block            157.7 mW, leakage 1.1%       170.1 mW, leakage 1.0%
static drop, tile VDD and VSS                  0.300%, 0.317%               0.299%, 0.317%
static drop, top VDD and VSS                   0.993%, 1.116%               1.088%, 1.217%
skew within the tile, across the block (flat)  18.1 ps (N1), 54.0 ps        22.4 ps, 84.1 ps (T3)
mean clock latency, tile and top, SS           225.5 ps (N1), 491.9 ps      236.9 ps, 496.2 ps
clock slew at TT, tile and top                 31.6 ps (N1), 41.2 ps        31.4 ps, 34.5 ps
============================================== ============================ ============================

The tile's figures for release 1.2 marked N1 come from run N1's sign-off timing of ``fpi_tile_eco1``. Setup
margins are smaller at the grade's clock, as planned, and every one of them is positive at each level. The flat
hold and the skew across the block got worse, which is the open item above. Power rose 10% in the tile and 8% in
the block, about the clock's ratio, and the drop with it. The tile's latency grew by 11.4 ps and its skew by 4.3
ps, and the skew across the block by 30 ps, which is the open item above.

The five worst setup paths at SS, timed in one timer session on each level's sign-off parasitics (``-fields
input_pins``; a pin's wire delay is its input pin's delay, and the wires' load is in the cell delays):

.. code-block:: text

   grade tile (T2)                                            slack  cells  cell / wire delay
   g_lane[4].u_lane.candidate[3] -> u_merge.ahead_q[5][7]     +34.3   24    793 / 3 ps
   g_lane[3].u_lane.candidate[3] -> u_merge.ahead_q[5][6]     +42.3   24    784 / 2 ps
   lane_context[3][2] -> u_merge.ahead_q[1][3]                +44.8   24    761 / 14 ps
   lane_context[3][2] -> u_merge.ahead_q[2][4]                +46.9   24    772 / 13 ps
   g_lane[1].u_lane.offset[21] -> ...u_squarer.cross_product[10] +46.9 16   764 / 3 ps

   release 1.2 tile (N1, 1.0 GHz)
   g_lane[2].u_lane.candidate[3] -> u_merge.ahead_q[5][7]     +36.3   26    874 / 3 ps
   lane_context[3][1] -> u_merge.ahead_q[1][7]                +37.4   28    871 / 5 ps
   lane_context[3][0] -> u_merge.ahead_q[1][2]                +43.3   28    869 / 8 ps
   lane_context[3][2] -> u_merge.ahead_q[2][3]                +46.6   27    862 / 13 ps
   lane_context[3][1] -> u_merge.ahead_q[1][4]                +51.8   27    857 / 5 ps

   release 1.2 top (N1, 1.0 GHz)
   u_store.g_row[1].row_data[216] -> u_blend.g_channel[3].sum1[13]          +37.6  23  880 / 2 ps
   u_reciprocal.g_stage[2].normal[1] -> g_stage[3].remainder[15]            +41.4  22  900 / 2 ps
   u_blend.g_channel[5].select1[0] -> g_channel[5].sum1[13]                 +41.4  22  874 / 4 ps
   u_blend.g_channel[1].select1[3] -> g_channel[1].sum1[23]                 +41.7  24  872 / 4 ps
   u_blend.g_channel[5].select1[0] -> g_channel[5].sum1[23]                 +44.0  23  871 / 4 ps

The session reads release 1.2's tile up to 8 ps below its sign-off (+37.4 against +45.2 on the same path) and the
grade's within 0.1 ps, which was not traced. The grade top's five worst paths at sign-off run from the load
stream's inputs into ``u_load_unit.beat_data`` (+17.3 ps); its paths through ECO 1's logic, the hand-back
receivers' follow-up registers and the pool's exchange counts, are not among the paths that its report lists,
and were not timed separately yet, so they are still to be named.

Pins and macros against release 1.2
-----------------------------------

A comparison of the final DEFs of run N1 (release 1.2) and of T2's tile and T3's top, after T3's sign-off, found
that the grade does not keep release 1.2's pins:

.. code-block:: text

   tile pins      418, of which 406 differ in place or layer (bank_addr[0]: M3 at x 44.505 um, grade 44.433 um)
   top ports      672, of which 638 differ (clk: M4 at y 120.732 um, grade 115.164 um)
   SRAM macros    20, of which the 8 banks differ, by 54 to 108 nm in x (centred under the tile's bank pins)
   die            537.408 x 221.940 um in both

The floorplan stage places the pins anew from each netlist, so the grade's synthesis gave another pin order
along the same edges. Four of the grade tile's M5 pins (``scan_in[1]``, ``disp_data[35]``, ``disp_data[36]`` and
``disp_data[63]``, 13.3 to 17.6 um from the tile's west end) lie at the places of T2's and T3's M5 end-of-line
faults, which was first taken as their cause; run T5 showed that it was not (below). The fix is to place the grade's tile pins and top ports from release 1.2's layout rather than
anew, which the next run does; the banks then follow the tile's bank pins as before. The outline check of this
job, which the ``frozen`` check of a configuration could make with release 1.2's DEF as its start (``keep =
["ports", "pins", "pin_order", "outline"]``), was not in the grade's configurations, so their sign-off runs did
not see it.

Run T4: release 1.2's pins
--------------------------

Run T4 (commit ``0a01a19``) places every pin of both grade levels from release 1.2's routed layouts
(``flow/fpi_tile_1100_pins.tcl`` and ``flow/fpi_top_1100_pins.tcl``, written by ``scripts/pin_places.py`` from run
N1's ``fpi_tile_eco1`` and ``fpi_top_eco1``) and builds both levels again in T3's build folder.

.. code-block:: text

   tile signal pins   416, all equal to release 1.2's in layer, place and shape
   SRAM macros        20, all equal to release 1.2's
   top ports          670, 394 equal; the 276 east-edge M6 ports 70 nm wide for release 1.2's 69 nm and
                      0.5 nm east, 1 nm past the die, because the pin command keeps a shape symmetric about its
                      place (run T5 writes the shapes through the database instead)

============================================ ================= ================= =========================
stage, SS setup / FF hold (flow)             tile              top               flat
============================================ ================= ================= =========================
placement, ideal clocks                      +20.1 ps          +0.7 ps
clock tree                                   +25.2 / +10.1 ps  +22.6 / +10.1 ps
global route                                 +19.9 / +15.0 ps  +16.6 / +1.8 ps
final                                        +30.5 / +11.0 ps  +35.2 / +14.7 ps  +1.2 / -0.2 ps
============================================ ================= ================= =========================

The top's placement came in under the review's aim of +30 ps (+0.7 ps, inside the 5% gate), and its clock-tree
stage gained 22 ps on it, because the input port registers' class that placement's ideal clocks showed closed
once the tree was built. The tile has 24,197 cells with 5.3% SLVT and the top 63,653 with 15.0%. With release
1.2's pins, the tiles' pins and the banks sit where the top's floorplan expects them, and the skew across the block
fell from T3's 84.1 to 60.4 ps at SS (55.1 ps at FF). Flat timing meets setup (+1.2 ps) and misses hold at FF by
0.2 ps on one endpoint, ``s_load_tdata[253]`` into ``u_load_unit.beat_data[253]``, the class of T3's flat miss.

The tile's sign-off run on T4 (``signoff run -j 10 -D build=BUILD signoff/fpi_tile_1100.toml``, not recorded)
passed 27 checks and failed only ``record``: setup +38.8 ps at SS, hold +11.3 ps at FF, skew 18.6 ps, latency
219.8 ps, clock slew 34.6 ps, drop 0.286% on the worse rail, 9.96 mW on the virus run.

Run T5: release 1.2's pin shapes to the nanometre
-------------------------------------------------

Run T5 (commit ``b33311e``) writes each pin's shape through the database, so that the shapes are release 1.2's to
the nanometre, and builds both levels in a build folder of its own. Every one of the tile's 416 signal pins, the
top's 670 ports and the 20 SRAM macros equals release 1.2's (final DEFs of run N1 and T5 compared), and the
outlines are the same.

============================================ ================= ================= =========================
stage, SS setup / FF hold (flow)             tile              top               flat
============================================ ================= ================= =========================
placement, ideal clocks                      +20.1 ps          +30.5 ps
clock tree                                   +25.2 / +10.1 ps  +13.4 / +10.0 ps
global route                                 +19.9 / +15.0 ps  -87.1 / -2.3 ps
routed and extracted, before the ECO         +30.5 / +11.0 ps  -9.4 / -3.8 ps
final                                        +30.5 / +11.0 ps  +6.5 / +13.2 ps   +6.5 / +2.4 ps
============================================ ================= ================= =========================

The top's placement met the review's aim of +30 ps. Its global route read -87.1 ps on estimated wires, which the
detailed route took back to -9.4 ps and the ECO stage to +6.5 ps; the worst endpoints are now the dispatch
links' data registers (``g_link[7].u_dispatch.disp_data[14]``) and the pool's ``done_tag``. The top has 66,088
cells with 13.0% SLVT. Flat timing passes every check (``make flat-timing FLAT_GRADE=_1100``): setup +6.5 ps at
SS, hold +2.4 ps at FF, boundary setup +33.8 ps and hold +13.1 ps, skew within each tile 23.6 ps and across the
block 88.1 ps at SS and 73.6 ps at FF. The skew across the block is larger than release 1.2's 54.0 ps, because
the top's clock-tree stage aligns its registers to the grade tile's insertion, which differs from release
1.2's by the tile's new tree; it stays inside the 100 ps limit.

The tile's sign-off run on T5 (``signoff run -j 10 -D build=BUILD signoff/fpi_tile_1100.toml``, not recorded)
gave T4's figures and failed only ``record``. Its mutant check passed at 29 of 30, where T2's run caught 30 of
30 with one other mutant proved equivalent: mutant 12, bit 2 of ``rank[i]`` in ``fpi_tile_merge`` stuck at 0,
survived, and no proof of its equivalence finished in that run, which shared the machine with a layout run and
a flat timing run. Whether it is equivalent or needs a better test is open.

The top's sign-off run on T5 (``signoff run -j 14 -D build=BUILD signoff/fpi_top_1100.toml``, not recorded)
passed 27 checks, failed ``levels`` and ``record`` (which need a recorded run of both levels) and left
``routing`` open on its pending row:

.. code-block:: text

   PASS  slack        setup/func/SS 0.02531 ns, m_result_tready to u_result_path.u_egress.count[1]$_SDFF_PP0_/D; hold 0.01318 ns at FF
   PASS  clocks       skew 55.0 ps, latency 491.5 ps, port registers within 16.7 ps of the mean, slew 30.3 ps at TT
   OPEN  routing      rules/Lef58EolKeepOut/M5: 14, _014409_ and inst:u_tile1 at 121.860 65.680 um, ...
   FAIL  levels       fpi_tile: build/signoff/fpi_tile_1100/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for fpi_top_1100

With release 1.2's pins the top still has 14 M5 end-of-line faults at the tiles' inner edges, between 8.1 and
13.3 um from a tile's west end, so the grade's pins were not their cause. Release 1.2's tile has the same M5 pins
there (``scan_in[1]`` at 13.356 um) and its top routed clean, so the difference lies in how the grade's top
routes the nets beside those pins, which is not traced yet. This session's ``power`` check of the top read
89.7 mW, against T3's 170.1 mW, with the tiles taken from the tile's report in both; that difference was not
traced either, so the README keeps T3's block power and drop.

.. image:: fpi_tile_1100_route.png

.. image:: fpi_top_1100_route.png
