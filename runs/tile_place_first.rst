First placement of the tile
===========================

The tile of commit ``d1e5f37`` at ``CONTEXTS`` = 8 ran through every stage up to the legalized
placement with ``make place-tile`` (about 45 s with 4 threads). Timing is at SS with 5% derates early
and late and 30 ps of setup uncertainty, from placement wires and ideal clocks.

Floorplan
---------

The outline is derived from the synthesized cells with every flop at its scan twin's size
(3,708.8 um2). At 58% starting utilization and 1.5:1 this gives a die of 99.63 x 66.42 um and a core
of 6,439.3 um2, a starting utilization of 57.6% (the outline moves in steps of two rows). The plan's
estimate of about 93 x 62 um is therefore 7% too small in each direction. The M6 band covers the top
22.14 um.

The bank request and row pins (263) sit within 14 um over the middle of the north edge, on M5. The
other pins are on M3 along the rest of the edge, because M5 alone did not have room for the bank
group at one track's pitch next to them. Each chain's scan ports sit over its eighth of the width.

Results
-------

==========================  =========  ==========  =========
stage                       WNS (ps)   TNS (ps)    hold (ps)
==========================  =========  ==========  =========
global placement            +9.6       0           -7.2
scan chains stitched        -59.9      -102.0      -9.9
legalized placement         +29.1      0           -10.1
==========================  =========  ==========  =========

The stitching costs setup at first because the new scan paths from QN to SI run up to a stripe's
height and load the lanes' squarer outputs::

   g_lane[0].u_lane.g_square[2].u_squarer.cross_product[10]$_DFF_P_/D  927.9  987.7  -59.9 (VIOLATED)

The final stage places again incrementally, repairs slew and capacitance (this builds the scan_en
tree) and repairs setup, which clears them. The worst path after repair runs through a lane's
three-term sum, a chain of full adders::

   g_lane[1].u_lane.candidate[33]$_DFF_P_/D  927.0  898.0   29.1 (MET)
   u_merge.new_best[2][33]$_DFF_P_/D          940.0  909.1   30.9 (MET)

The placed tile has 22,377 cells (3,807.1 um2, 60% of the core), 5,646 scan flops in eight chains of
705 or 706 flops, and 850 taps. SLVT is 8.2% of the cells and LVT 11.4%, so repair moved some cells to
faster thresholds but stays far from the 28% limit.

The picture ``fpi_tile_place.png`` shows the placed cells and the pins on the north edge, without the
supply straps.

Distance lanes and the added M5 straps
--------------------------------------

The first run put the added M5 straps over the middle 40% of the core, where the bank row enters.
The lanes were placed elsewhere. By the lane registers' positions, lanes 0 and 1 lie at x = 5 to 16 um,
lane 2 at 33 um and lanes 3 and 4 at 67 to 83 um, all near the north edge (y = 45 to 61 um). Only 38%
of the lane registers lay under the added straps, so the window was widened to 4% to 93% of the
core width (16 more strap pairs). A placement region for the lanes would concentrate them and the
straps, and the tile's IR map should decide between the two.

Checks
------

``python3 scripts/check_floorplan.py fpi_tile`` passes every item. It failed, as it should, on a copy
of the placed DEF with one pin moved to the south edge and one SI connection removed (pin edge, one
chain and the count of stitched flops). ``signoff run --early`` on the placed DEF passed lock,
placement (taps), sdc, constrained and exceptions in both modes. That run used a design description
of the build's own, because the tile's design file was not yet in the repository.

Open
----

Hold was not repaired, because clocks are still ideal: the -10.1 ps are only an early sign. Hold at
FF, clock tree, routing, congestion and DRC were not run. The lane straps' benefit is unmeasured.
