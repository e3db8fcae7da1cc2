Top grid repair and placement on the routed tile
================================================

The first placement of the top (``top_place_first.rst``) laid M6 straps of the top across the tiles' M6
bands. The grid builder avoids only a tile's own shapes, and once the tile's abstract left its band open it
put a VDD strap of 0.288 um every 5.4 um between the tile's pins there: four or five a tile in the south row
and eight pieces a tile in the north row. It also let M5 straps of the spine reach 0.17 um into the south
tiles. Those tracks belong to the top's buses. The power stage now blocks M5 and M6 over every tile while the
grid is built and takes the blockages away after it, so only M7 to M9 cross the tiles and the M7 straps land on
the tiles' M6 pins as before (243 landings a tile). ``make check-floorplan LEVEL=fpi_top`` has an item for it,
which fails on every tile of the first run's DEF and passes now.

Static drop of the top's grid
-----------------------------

The sign-off IR check needs the power-virus run and was not run. As a first look, the layout tool's grid
analysis was run on the placed top with the SS libraries at their default activity, 0.7 V and the bumps of
``signoff/fpi_top_bumps.toml`` as the only sources. The top's cells draw about 70 mW and the SRAMs 34 mW
there, and the tiles nothing, because their timing views carry no power. The figures therefore compare grids
and do not measure the specification's limit of 11.2 mV for the top.

On the first run's placement the worst drop was 44.2 mV on VDD and 46.4 mV on VSS, in the blend strip.

===================================================  ===============
grid variant on the first run's placement            worst VDD drop
===================================================  ===============
first grid, M5 and M6 straps every 5.4 um            44.2 mV
M1 and M2 without resistance                         29.8 mV
M1 to M7 without resistance                          26.3 mV
M5 every 2.7 um                                      34.4 mV
M5 and M6 every 2.7 um                               30.4 mV
M5 and M6 every 2.7 um, M7 every 4.86 um             26.7 mV
M5 every 1.35 um, M6 every 2.7 um                    25.1 mV
===================================================  ===============

Most of the drop is in the vias from the rails, since ideal metal on every layer still leaves 26 mV. The top
now has M5 straps every 2.7 um in its own rows. M6 at 2.7 um too was placed in full on the netlist of
``c8c8607`` and rejected:

=====================================  ============  =============
figure (same netlist)                  M6 5.4 um     M6 2.7 um
=====================================  ============  =============
M6 tracks for signals                  1,896,791     1,535,536
WNS, scan_en held low                  -230.5 ps     -269.1 ps
TNS, scan_en held low                  -16.3 ns      -50.0 ns
=====================================  ============  =============

The bump array was centred on the die, so every change of the tile's outline moved all bumps and made the
committed table wrong. It now starts half a pitch inside the die's lower left corner, and every site on the
die gets a bump. That gives 11 x 4 bumps (22 for each rail) on a die of 537.4 x 221.9 um, and the table holds
for any die from 525 to 575 um wide and 175 to 225 um tall. The eleventh column stands 12 um from the east
edge, where the blend and weight logic draw most. On the placement below it cut the worst drop from 40.3 to
30.5 mV on VDD and to 31.1 mV on VSS, about 4.4% of the supply. The east end is still about three times the
spine's 8 to 12 mV, so it is the first place for more straps once the power-virus activity is known.

Placement on the routed tile
----------------------------

Commit ``3b19b78`` was built from a clean export with the same commands as the first run. The tile's views
now come from its routed database, and the flow constraints time ``scan_en`` at the test clock. The RTL gates
the result valid with a copy of the reset register at the result path. The bump table of that run had ten
columns. The eleventh was added afterwards, and the power stage run again on the same floorplan gave
identical straps and the committed table.

==================================  ==================  ===================
figure                              first (3e8c1ce)     routed tile (3b19b78)
==================================  ==================  ===================
tile outline                        98.01 x 65.34 um    98.82 x 65.88 um
die                                 534.17 x 220.86 um  537.41 x 221.94 um
WNS, flow constraints               -230.1 ps           -24.6 ps
TNS, flow constraints               -493.6 ns           -67.5 ps
WNS, scan_en held low               -161.6 ps           -24.6 ps
hold WNS, ideal clocks              +22.6 ps            +24.6 ps
spine density                       39.2%               40.0%
density over tile columns 1 and 2   52.0%               53.1%
east end density                    34.3%               34.5%
placed cells, without taps          76,364              78,460
global-route overflow               0                   0
==================================  ==================  ===================

The placed WNS meets the target of -50 ps. The worst endpoints are the scan inputs of the two eastern tiles,
whose ports sit on the west edge 300 to 400 um away, against the tile's own requirement on the pin::

   u_tile3/scan_in[6] (fpi_tile)    800.4  825.0  -24.6 (VIOLATED)
   u_tile3/scan_in[2] (fpi_tile)    774.1  791.3  -17.1 (VIOLATED)
   u_tile7/scan_in[6] (fpi_tile)    800.7  808.6   -8.0 (VIOLATED)

They are timed at the core clock with 500 ps outside, which the functional mode also does. The worst logic path
is the weight unit's product at -3.1 ps. The result valid now meets with +199.4 ps (-57.2 ps before), the
scan outputs with +33.0 ps, and the SRAM chip enables with +270.1 ps. Each chain takes 443 or 444 flops of
the top. SLVT is 7.4% of the placed cells. The placed top still holds 28,560 buffers from timing repair, about
as many as in the first run (27,319), where they sat mostly on the pool's and walkers' logic. A trial that
discarded the global placement's own repairs (``-keep_resize_below_overflow 0``) ended with 28,387 of them
from the last stage's repair and a WNS of -24.4 ps, so they come from the setup repair of the last stage. Why
it needs so many where the paths nearly meet is not yet understood.

``make check-floorplan LEVEL=fpi_top`` passes every item on this run, and no gcell overflows in the tiles'
M6 bands, along the bank pin edges or elsewhere. M6 carries 24.7% of its tracks.

Open
----

The static drop is far above the top's share with the tiles drawing nothing, though at an assumed activity.
The sign-off IR check with the power-virus run and the tiles' own power has not run. Hold, the clock tree and
routing of the top were not run. ``signoff run --early`` was not repeated on this run.
