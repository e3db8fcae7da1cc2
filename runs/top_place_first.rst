First placement of the top
==========================

The top of commit ``3e8c1ce`` ran through every stage up to the legalized placement in a clean export of
that commit, with the tile built from the same commit::

    make views LEVEL=fpi_tile
    make place LEVEL=fpi_top
    make top-report top-picture bumps LEVEL=fpi_top

The two make calls took 3 min 40 s with 4 threads, the tile included. The report, picture and bump
targets were added in later commits and read the same databases. The tile's views come from its
placed database, so the tiles are timed by a placed tile's model, and the SRAM figures rest on the kit's
abstract model with a typical view only. Every timing figure is therefore an estimate. Timing is at SS with
5% derates early and late and 30 ps of setup uncertainty, from placement wires and ideal clocks.

Floorplan
---------

The tile of that commit is 98.01 x 65.34 um, which sets a die of 534.17 x 220.86 um: two rows of four tiles
10.8 um apart, a spine of 90.18 um between them, and the east end with the four feature macros and a blend
strip of 30.24 um between their pin edges. In each column the bank channel is 14.05 um wide and centred
under the tile's bank pins, which lie 42.19 to 51.64 um from the tile's west edge. Each bank stands 2.16 um
from its tile's edge. Macro halos are 2.16 um, and the 2,048 row pieces left are all at least 14 um long.
The 360 input-side pins sit on the west edge between y = 67.5 and 153.4 um, and the 310 result-side pins on
the east edge between the eastern feature macros.

The grid has rails and M5 and M6 straps in the top's own rows, M7 straps of 0.544 um every 9.72 um for each
rail over the whole die (landing on the tiles' M6 pins), and M8 and M9 straps of 1.6 um every 25 um, laid
on the bump rows and columns. Both nets are connected throughout. The bump array is 10 x 4 at 50 um, 20 for
each rail, and every feed point in ``signoff/fpi_top_bumps.toml`` lies within 1.6 um of its bump's centre.

Placement
---------

The registers of each unit are held in a guide box grown from its anchor until the box's rows hold them at
the placement density: the load unit, ingress and arbiter at the west ports, the upper tree, walkers, pool
and link control between tile columns 1 and 2, the result path in the blend strip, and each column's
load-bus stage at that column's bank channel. A first placement keeps them there. The guides are then
released, because they hold registers alone, and the timing-driven placement goes on from there.

=====================  ==========  ==================  ======================
guide                  registers   box (um)            centre after placement
=====================  ==========  ==================  ======================
west                   354         0-19 x 92-129       17.5, 122.7
centre                 7,125       169-255 x 67-154    212.4, 110.7
east                   3,336       459-508 x 86-135    479.1, 110.4
column 0 stage         271         37-57 x 97-124      29.7, 123.7
column 1 stage         271         146-166 x 97-124    85.9, 104.2
column 2 stage         271         255-275 x 97-124    250.0, 101.9
column 3 stage         271         363-383 x 97-124    375.2, 94.0
=====================  ==========  ==================  ======================

Column 1's stage drifted 70 um west of its channel once released. The other units stayed at their
anchors or near them. The scan swap took 13,871 flops of the top, and each of the 32 chains runs through its two tile
chains and then 433 or 434 flops of the top. The shares are vertical stripes of the top's flops, handed out
from west to east in the order of the chains' tile columns. Stitching costs setup at
first (WNS -469.6 ps), because the chains of the western columns end in a wire across the die to their
scan outputs on the east edge (``scan_out[18]`` arrives at 940 ps against 470 ps). Repair in the last stage
buffers those wires, and the worst scan output then misses by 41.5 ps (``scan_out[1]``).

Results
-------

The same netlist and views were placed a second time without the guides (``flow/global_place.tcl`` in
place of the top's own), to judge them. The flow's constraints time ``scan_en`` at the core clock, so the
functional figures hold it low, as the sign-off mode ``func`` does (``make top-report``).

====================================  ============  ============
figure                                no guides     guides
====================================  ============  ============
WNS, flow constraints                 -217.8 ps     -230.1 ps
TNS, flow constraints                 -494.4 ns     -493.6 ns
WNS, scan_en held low                 -215.3 ps     -161.6 ps
TNS, scan_en held low                 -24.4 ns      -8.7 ns
hold WNS, ideal clocks                +24.5 ps      +22.6 ps
spine density                         41.6%         39.2%
density over tile columns 1 and 2     53.4%         52.0%
east end density                      28.1%         34.3%
M4 / M6 routing use                   24.9 / 20.1%  27.1 / 23.9%
====================================  ============  ============

The guides are kept. They take about two thirds off the functional TNS and cost a tenth to a fifth more
wire on M4 and M6. Both placements miss the WNS target of -50 ps.

The worst functional paths are logic depth. The weight unit's product takes 26 cells, full adders for the
most part, on wires of a few microns::

   u_result_path.u_weight.product[17]$_DFF_P_/D  927.8  1089.3  -161.6 (VIOLATED)
   u_resume_walker.result_path[0]$_DFF_P_/D      946.9  1080.5  -133.6 (VIOLATED)
   u_link_control.credit[0][2]$_SDFF_PP0_/D      940.9  1038.0   -97.1 (VIOLATED)

The result valid is gated by the reset register (``u_reset.tile_rst_n``), which placement keeps at
(48.7, 149.0) um at the west end of the spine, against the output at the east edge. It misses its 450 ps
budget by 57 ps (by 113 ps in a trial on earlier RTL that held the reset register at the west ports). A copy
of the register at the result egress would clear it.

With the flow's constraints the worst endpoints are the tiles' ``scan_en`` pins and the SRAM chip
enables::

   u_tile6/scan_en (fpi_tile)                        685.8   907.1  -221.3 (VIOLATED)
   g_bank[0].u_ram.u_sram/ce_in (fakeram7_64x256)    920.0  1106.2  -186.2 (VIOLATED)

``scan_en`` comes in 500 ps after the clock and the tile keeps half the cycle for its own side, which
leaves under 200 ps to cross the die to 14,000 loads. In the sign-off modes it is either held or timed at
10 ns, so these misses only cost repair effort here. The placed top holds 28,012 buffers, 27,319 of them
from timing repair. About 1,450 form the ``scan_en`` tree, and most of the rest sit on the pool's and
walkers' logic, chasing the misses above. The 76,364 placed cells take 11,558 um2 without taps.

The tile links and bank paths meet with room: ``bank_row`` +660 ps, the bank address +513 ps, dispatch
+338 ps and hand-back +238 ps.

Global routing on M2 to M7 with the tiles closed below M6 and outside their bands found no overflow. No
gcell is over capacity in the tiles' M6 bands, along the bank pin edges or elsewhere. M6 is the busiest
upper layer at 23.9% of its tracks.

The picture ``top_place_first.png`` shows the placement density over the macros and pins.

Checks
------

``make check-floorplan LEVEL=fpi_top`` passes every item of the top: orientations, bank channels under the
tiles' bank pins, halos, rows, pin edges, M7 strap gaps over each tile and the 32 chains. It failed, as it
should, with a copy of the settings that asks for a 16 um bank channel and a 3 um halo.

``signoff run --early`` on the placed DEF cannot read the tiles, because ``signoff/fpi_top.toml`` has no
``[[macro]]`` for ``fpi_tile``. With one added in a copy of the configuration (abstract and SS view), tap
placement, constrained and exceptions passed in both modes, and sdc failed on two points. The tiles count
as having a typical view only, because only the SS view was named, and the scan ports have no
``[[timing.port]]`` budget in mode ``func``.

Open
----

The WNS target is missed by 112 ps in the functional mode. Hold was not repaired, the clock tree, detailed
routing and the IR analysis were not run, and the ~9,500 hold buffers expected at the macro pins are not in
the densities above. ``make place LEVEL=fpi_top`` from a clean checkout stops with "No rule to make target"
until ``make views LEVEL=fpi_tile`` has run, because the tile's stages and the top's would use one pattern
rule twice in a chain.
