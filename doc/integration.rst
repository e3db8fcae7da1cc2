=============================
Agadir-FPI integration notes
=============================

You receive Agadir-FPI as one hardened block, ``fpi_top``, about 537 x 222 um, which contains its eight search
tiles (``fpi_tile``) and its twelve SRAM macros. It has one clock, one synchronous reset, three AXI4-Stream ports,
two status outputs and 32 scan chains, and it takes VDD and VSS from bumps over its whole area. Every port, format
and rule that you need to drive it is in the interface document (``doc/interface.rst``).

The block is release 1.2.2, release 1.2.1's tile with the top laid out again. Its sign-off run is C3, a clean
``make signoff`` of commit ``c85bd65`` (``runs/release_1_2_2.rst``), and the release notes give the
sign-off of each release. Figures below name the run that made them. Runs G2 and L2 are the sign-off runs of releases 1.0 and 1.1, which the same flow built. The SRAMs have
typical timing views only, so every timing figure through them, and the top's power and drop, are estimates.


Clocks and modes
================

============ =============== ============ ================ ==========================================
mode         clock on clk    period       ``scan_en``      use
============ =============== ============ ================ ==========================================
``func``     ``core_clk``    1.000 ns     held at 0        normal operation
``shift``    ``scan_clk``    10.0 ns      held at 1        scan shift from the tester
============ =============== ============ ================ ==========================================

Your clock controller must select the tester clock ahead of ``clk``. The block has no clock mux, and the two
clocks must never be live together. ``core_clk`` is timed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, and hold at SS and FF with 8 ps. Skew inside the block is held to 100 ps. The block's port budgets
count from the mean clock arrival at its registers.

The clock reaches the top's registers 471.3 ps after the ``clk`` port on average at SS and 296.1 ps at FF
(sign-off run C3). A matched trunk reaches the tiles' clock pins 217.9 to 252.7 ps after the port at SS and
139.8 to 163.2 ps at FF, early and late arrivals on the flow's extraction of run C3, and each tile's own tree
adds 235.9 ps at SS and 125.7 ps at FF behind its pin (the tile's sign-off). The top's registers are aligned with
the tiles' (the specification's section "Clock tree of the top"), and the block's skew is 42.2 ps at SS and
42.8 ps at FF (flat timing of run C3).


Reset and start-up
==================

``rst_n`` is synchronous and active low, so ``clk`` must run while you hold it. One low cycle is enough, and a
longer reset has the same effect. The block keeps its ports closed for the five cycles after ``rst_n`` is high
again, and ``s_load_tready`` rises in the sixth or seventh. The interface document, section "Reset", gives the
exact cycles.

After power-up the banks, the feature macros and the upper tree hold no defined value, so your software loads
them all. A frame is loaded as follows.

1. After a reset, send a one-beat NOP. The load unit discards beats up to the first ``tlast`` after a reset, and
   the NOP is that beat.
2. Send BEGIN. It clears ``status_error`` and opens the load.
3. Send the BANK packets of the eight tiles, the FEATURE packets and the TREE packet of eight beats, in any order.
4. Send COMMIT. The query stream opens in the second cycle after it at the earliest.
5. Check ``status_error`` before any result of the frame has been taken. If it is high, a packet was malformed,
   the configuration is not committed, and you send the frame again from BEGIN.

For the next frame you send BEGIN again when you are ready. The load waits until every query of the current frame
has left, including a result that waits for ``m_result_tready``, so your result sink must keep draining.
``status_busy`` is low once the block is idle. The load stream pauses for one cycle after each packet's last beat,
and the query stream takes at most one query every two cycles.

A reset discards every query in flight and any result that is offered but not taken, so ``m_result_tvalid`` can
fall without a transfer. Your result sink must accept that. A reset keeps the memories and the upper tree, so after
a reset with an unchanged frame you send NOP, BEGIN and COMMIT alone.


Rate
====

The specification asks for one result every 5 cycles on the sustained workload (2,766 queries of one LiDAR
sweep in the sensor's order, on 1,024 coarse points), and the block cannot give one faster than every 4 cycles.
Streams that bunch on few tiles, such as a 64-point coarse set with one upper leaf a tile, are limited by how
fast a tile hands back its finished queries. The specification's section "Function" gives release 1.2.2's rates
on the sustained workload, the 64-point set and a raster order, and its hand-back spacing.


Scan
====

The block has 32 chains. Top chain c enters chains 2k and 2k+1 of tile c/4 (k = c mod 4) straight from
``scan_in[c]``, through one buffer beside the tile's pin, then runs through a share of the top's own flops and
ends at two flops beside ``scan_out[c]``. A chain holds 1,829 to 1,831 flops in the routed top
(``runs/top_route_third.rst``), and the stitching report of the final layout gives the exact lengths. You shift
with ``scan_en`` at 1 and the 100 MHz test clock, and every port has 3.0 ns outside the block in that mode. The
stream outputs toggle during shift and mean nothing.

The SRAM chip enables are held off while ``scan_en`` is high, but the capture cycles of a test can write the
memories from random state. After a scan test you must reset the block and load every bank, feature row and tree
word again.


Port budgets
============

The budget of each port, the time allowed outside the block, is in the interface document, section "Top ports".
The load stream has 500 ps (NoC bridge), the query stream 400 ps (sampling stage), the result stream 450 ps (MLP
engine), and ``rst_n``, the status outputs and the scan ports 500 ps. Every minimum delay is 0. The block's own
timing assumes a BUFx2 drive at every input, the clock included, and a load of 10 fF at every port. The timing
views are written without the input drives, so your own drivers apply to them.

The project's own SDC files count each budget from the mean clock arrival through a helper of the sign-off
command. The hand-off constraints carry the same budgets as plain delays, one file for each mode and corner (see
"Hand-off").


Pins and outline
================

The load and query streams, ``clk``, ``rst_n`` and ``scan_en`` enter on the west edge, at the height of the block's
central spine. The result stream, the status outputs and ``scan_out`` leave on the east edge, between the eastern
feature macros. The scan inputs are on M7 at the south and north edges, four across each tile from the tile's own
scan inputs: ``scan_in[0]`` to ``scan_in[15]`` on the south edge over tiles 0 to 3 and ``scan_in[16]`` to
``scan_in[31]`` on the north edge over tiles 4 to 7, each group ordered west to east. The signal routing inside the block uses M1 to M7, and M8 and M9 carry its power mesh,
so you route no signal over the block.

Over each tile the top owns one third of the tile's M6 tracks, a band of 21.96 um along the tile's spine-facing
edge, where the outer tiles' links cross the inner tiles. The tile routes its own signals on M1 to M6 outside that
band and keeps only its base M6 straps inside it, and the top draws no M6 wire outside a band and no supply strap
below M7 over a tile. In the final layout the top takes 6 to 289 of a band's 295 or 296 usable tracks, the most
over ``u_tile6`` (``make targets`` in run G2). The LEF abstract gives the exact pin places and the outline.


Power and bumps
===============

The block has one supply domain, VDD and VSS. Its M9 mesh is fed by an 11 x 4 bump array at 50 um pitch over the
whole block, with VDD and VSS alternating in a checkerboard, 22 bumps for each rail. The array starts half a pitch
inside the block's lower left corner, and ``signoff/fpi_top_bumps.toml`` lists the points at which the analysis
feeds each bump. The static IR drop is held to 3% of supply per rail at 1.25 times the power-virus power, counted
from the bumps, so the package and bump resistance lie outside the block's budget. The macros are counted at
2.0 mW for each bank and 3.5 mW for each feature macro. On the power-virus run the routed block draws 157.1 mW
at TT in its sign-off (run C3), about 224 mA on each rail at 0.7 V, of which each tile draws 9.13 mW. Its worst
static drop from the bumps is 0.984% on VDD and 1.104% on VSS, and each tile adds at most 0.310% of its own
(``runs/release_1_2_2.rst``).


Hand-off
========

``make handoff`` writes one folder for each level, ``build/handoff/fpi_top/`` and ``build/handoff/fpi_tile/``.
You integrate the top. The tile's folder gives the tile's views, which a timer needs to read the top with its tiles
as macros.

================================ ===================================================================================
file                             content
================================ ===================================================================================
``LEVEL.odb``                    the final database
``LEVEL.gds``                    the final layout with the kit's cells, and in the top's the tiles' GDS
``LEVEL.lef``                    the abstract, with pins, obstructions and the supply pins
``LEVEL.v``                      Verilog of the final layout without fill and taps, with the tiles as instances of
                                 ``fpi_tile`` in the top's
``LEVEL_SS.lib``, TT, FF         timing view of each corner, written with that corner alone and without the input
                                 drivers of the layout constraints
``LEVEL_SS.spef``, TT, FF        parasitics of the final layout as sign-off extracted them, one file a corner
``LEVEL_MODE_CORNER.sdc``        constraints of mode ``func`` or ``shift`` at SS, TT or FF, with plain port budgets
``LEVEL_virus_activity.tcl``     toggle rate and share of time high of every pin on the power-virus run
``LEVEL_virus_window.txt``       the testbench run and the window over which that activity is counted
``SHA256SUMS``                   checksums of the files above, written last, so a folder without it is incomplete
================================ ===================================================================================

The folder is taken from the final layout and from the level's whole sign-off run on that layout, so you run
``make signoff`` first, or name another run folder with ``HANDOFF_SIGNOFF``. Make takes the run only when its
report names the checksum of the final DEF, which a run with ``--only`` does not record. The parasitics are
sign-off's own, because the flow's extraction of the same layout differs from them by up to 15 ps on a port path
of the tile (run E's tile layout, mode ``func`` at SS). The top's timing views are written with the tile's view of
the same corner, and the SRAM timing in every view comes from an abstract model with a typical view only, so the
block's timing at SS and FF is an estimate for the memories. The kit has one set of extraction rules, so the three SPEF
files of a level carry the same wire values.

Constraints
-----------

The project's SDC files place each port budget at the mean clock arrival of the level's registers. A helper of the
sign-off command finds the register whose clock arrival, midway between early and late, lies nearest the mean over
all registers, with macros and clock gates left out, and passes it to the timer as ``-reference_pin``. The timer
then counts an input delay from that register's clock arrival, the late one in setup and the early one in hold,
and an output delay alike.

``scripts/handoff_sdc.py`` writes the same budgets as plain numbers. For each mode and corner it reads the mode's
SDC, times the final DEF with sign-off's parasitics at that corner in the timer that sign-off runs, finds the
register in the same way, and writes each delay with that register's arrival added for an input or subtracted for
an output. The first lines of every file name the script, the source SDC, the DEF with its checksum and the
parasitics, and the register with its arrivals. The files also set the clock propagated. Use each file with the
Liberty and SPEF of its own corner, because the arrival, and with it every budget, changes with the corner.

The generator must run in the same timer as sign-off. On the tile, the registers nearest the mean lie within
0.02 ps of each other, which is about the difference between the flow's timer and sign-off's, and the register
that the flow's timer picked has a late arrival 1.5 ps away from sign-off's choice (run E's tile layout, ``func``
at SS).

The kit's clock gates give ``GCLK`` a falling arc with a condition on ``ENA`` and ``SE``. With ``scan_en`` held
at 1 in mode ``shift`` that condition is always true, and OpenSTA then drops the gate's rising arc, so no clock
reaches the registers behind a gate. Read the kit's sequential Liberty files with that condition removed, as
sign-off and the scripts here do, before you time mode ``shift``.

``make handoff-check`` times each level from its folder alone, with the kit's Liberty and the tile's view for the
top, at SS and FF in both modes, and compares every port path with the sign-off run's own report
(``timing/MODE/CORNER/sta.tsv`` in the run folder). A port path is the worst path of an endpoint that a port
starts or ends. The check fails on a difference over 1 ps, on a path that only one side has, or on a report that
it cannot read. On the folders of run G2 (``runs/signoff_closure.rst``), all 822 port paths of the tile and all
1,341 to 1,346 of the top agreed with that run within 0.001 ps in each mode at SS and FF.

Power-virus activity
--------------------

The activity comes from the testbench's ``virus`` run (``+test=virus``), the specification's power-virus load.
The run prints the window of that load as ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``. The sign-off
power check runs the virus run on the final netlist and counts every pin's toggles and time high between those
two figures, which ``[power]`` in ``signoff/LEVEL.toml`` names as ``from_ns`` and ``to_ns``. ``make handoff``
copies the check's activity file (``activity/activity.tcl`` in the run folder) and writes the run and its window
beside it. It stops on a run that counted no window or whose bounds are no figures that the run printed.

The virus run is the testbench run with the plusarg ``+test=virus`` in ``design.json`` for the top and in
``designs/fpi_tile.json`` for the tile. ``make bench-assert`` runs it on the RTL among the other runs and keeps
its log, with the two figures, in ``build/bench-assert/LEVEL/test=virus.log``, and the ``.cmd`` file beside the log
repeats that run alone. ``signoff run signoff/LEVEL.toml --only power --out DIR`` runs it on the final netlist
and writes the activity to ``DIR/activity/activity.tcl``. Source that file in OpenSTA once you have read the
netlist and the parasitics, and it sets the activity of every pin that it names.

Each bench measures the load over its window and fails the run below the specification's bounds (the
specification, section "Power-virus runs"). The top's bench sees its ports, and a monitor beside it, which
``make bench-assert`` runs, reads each tile's fetches and contexts. In run G2 the windows and figures were:

=================================== ============================ ============================ ==========
figure                              tile                         top                          bound
=================================== ============================ ============================ ==========
window                              27.5 to 6,839.5 ns           1,896.5 to 4,603.5 ns
cycles in the window                6,813                        2,708                        2,000
fetch share, each tile              0.979                        0.942 to 0.951 (monitor)     0.95, 0.92
live contexts of 8, each tile       7.82                         7.66 to 7.68 (monitor)       7.5
weight unit busy                                                 0.988                        0.95
query coordinate bits toggled                                    36 of 36
power at TT, final netlist          9.23 mW                      160.5 mW                     none
=================================== ============================ ============================ ==========

The monitor's figures come from its RTL run in run G2's ``make bench-assert``
(``build/signoff/bench-assert/fpi_top/virus_monitor.log``), and the others from the sign-off runs of run G2.


Building the hand-off views
===========================

Run make from the repository's root. ``LEVEL`` is ``fpi_tile`` or ``fpi_top``, and every stage's output lands in
``build/impl/LEVEL/``. The top's stages read the tile's views, and make builds those first.

================================ =================================================================================
command                          result
================================ =================================================================================
``make synth LEVEL=L``           synthesized netlist in ``synth/``
``make place LEVEL=L``           floorplan, power grid, scan swap, global placement, scan stitching and the
                                 legalized placement, each stage in a folder of its own
``make final LEVEL=L``           clock tree, global and detailed routing, the timing ECO, antenna repair, fill
                                 and the final layout, with its netlist and SPEF
``make STAGE LEVEL=L``           the layout up to one stage, where STAGE is ``floorplan``, ``power``, ``scan``,
                                 ``global``, ``stitch``, ``place``, ``cts``, ``global_route``,
                                 ``detail_route``, ``eco``, ``antenna``, ``fill`` or ``final``
``make views LEVEL=L``           Liberty at SS, TT and FF, the SPEF of each corner once routed, the netlist and
                                 the LEF abstract, in ``views/`` (``VIEWS_FROM=place`` takes the placed layout)
``make gds LEVEL=L``             GDS of the final layout, with the kit's cells and, at the top, the tiles' GDS
                                 merged in
``make route-tile``              the tile's GDS and views
``make route-top``               the top's GDS and the picture of its final layout, with the tile's views built
                                 first
``make synth-tile``              the tile's synthesis
``make synth-top``               the top's synthesis
``make place-tile``              the tile's legalized placement
``make route-picture LEVEL=L``   picture of the final layout
``make picture LEVEL=L``         picture of the legalized placement
``make bumps``                   the bump feed points of the top's supply analysis, from its power grid
``make feeds``                   the tile's feed points, where the top's M7 straps land on its M6 pins

``make handoff``                 the hand-off folder of each level in ``build/handoff/LEVEL/``, from the final
                                 layouts and their sign-off runs (``make views-handoff`` does the same)
``make handoff-check``           the port slacks of each hand-off folder against its sign-off run
``make signoff``                 both levels rebuilt to GDS, the sign-off of each and the project's own checks,
                                 with one summary
================================ =================================================================================

The ``eco`` stage reads setup and hold at SS and FF on the routed wires. Where an endpoint is under the level's
target (the top: 0 ps of setup and 5 ps of hold on the flow's extraction; the tile: 0 and 0), it repairs once
on the routed layout, with the untouched cells locked, and routes the changed nets again; otherwise it passes
the layout on unchanged. It also buffers an input port that meets a gate directly, routes again a net with a fault
of the detailed route, and mends a port register whose clock arrives over 40 ps after the registers' mean at SS.
In run G2 it buffered ``m_result_tready`` and mended one port register, and repaired no timing.

``make signoff`` runs outside the continuous integration and took 57 minutes at ``-j 15`` in run C3. It builds the tile with its views
and then the top to GDS, runs the sign-off command on the tile and then on the top, and then the project's own
checks: the scan shift and the four-state reset of each level on its final netlist, the flat timing, the targets
and both testbenches with assertions. A level that does not build is not signed off on older files, and its
sign-off and checks count as failed. The run ends with a summary of each level's verdict and each check's result.
The block is signed off only when both levels say SIGNOFF PASS and every check passes. A level whose every failure
stands in ``signoff/pending`` says SIGNOFF OPEN. The summary prints such a level as not signed off, yet make exits
0 for it when every check passes. Any failed level or check makes it exit 1.

======================================= ==========================================================================
output                                  content
======================================= ==========================================================================
``build/signoff/LEVEL/report.json``     the sign-off report of each level, which the top's own run reads for the
                                        tile
``build/signoff/logs/STEP.log``         the log of each build, sign-off and check
``build/signoff/summary.txt``           the summary
======================================= ==========================================================================

``SIGNOFF_STEPS`` runs some steps alone and keeps the last results of the others, for example
``make signoff SIGNOFF_STEPS="flat-timing targets"``. ``SIGNOFF_CHECKS`` hands a list of checks to the sign-off
command (for example ``SIGNOFF_CHECKS=slack,electrical``), and the summary then counts each level as failed,
because its verdict is partial. ``make signoff-summary`` prints the summary again.

The checks that you can rerun are listed below. Each names its level with ``LEVEL``, except the flat ones, which
read both.

================================ =================================================================================
command                          check
================================ =================================================================================
``make test``                    the continuous-integration tests: model self-check, both testbenches and their
                                 mutants, the tile through placement with its checks, the top's synthesis
``make check-floorplan``         floorplan, pin and scan targets of the placed level
``make early``                   early sign-off of the placed level's constraints and taps
``make early-synth``             early sign-off on the synthesized netlist, for a level that is not placed
``make top-report``              spine density and routing congestion of the placed top
``make top-picture``             placement density picture of the placed top
``make equivalence``             equivalence of the placed netlist with the RTL
``make scan-shift``              a pattern shifted through every chain of the placed netlist
                                 (``NETLIST_STAGE=final`` takes the routed one)
``make reset-x``                 four-state reset of the synthesized netlist
``make flat-timing``             flat timing of the block in both modes at SS and FF
``make targets``                 the targets that the sign-off command does not measure
``make bench-assert``            both testbenches with the RTL's assertions checked
================================ =================================================================================
