Static drop of the top
======================

The top is not routed yet, so its drop was estimated on the placed top with the rules of the sign-off IR
check, and the sign-off check itself has not run on the top. Both placements were built in a private folder
with ``make place LEVEL=fpi_top``, before from commit ``d623f3b`` and after from ``34ebfdf``, whose RTL and
layout scripts are the same, with the grid of this change. The estimate reads the placed DEF in the layout
tool and takes:

- the activity of the top bench's virus run on the placed netlist, counted between its ``virus_start_ns``
  and ``virus_end_ns`` figures (1,722.5 to 5,620.5 ns) by the sign-off power check, which then stopped
  because the placed layout has no routed net to extract;
- each cell's power at TT from that activity, with wires estimated from placement;
- each tile at the power of its own virus run (8.76 mW before, 8.81 mW after, ``ir_tile.rst``), each bank
  at 2.0 mW and each feature macro at 3.5 mW on top of their own Liberty power;
- the sign-off check's resistances (0.401 ohm a square on M7, M8 and M9, 8.2 ohm a V6 or V7 cut and 6.3 ohm
  a V8 cut) in place of the 0.01 ohm that the flow gives M8 and M9;
- the points of ``signoff/fpi_top_bumps.toml`` as the only sources, each a square of its strap's width, as
  the sign-off check makes them.

The whole top draws about 146 mW at 0.7 V: 70 mW in the tiles, 30 mW in the SRAMs and 46 mW in the top's
own cells.

Cause
-----

The first grid gave 33.4 mV on VDD and 24.3 mV on VSS, three times the top's share of 11.2 mV (1.6% of
0.7 V). The maps ``ir_top_vdd_before.png`` and ``ir_top_vss_before.png`` show each macro as a box of its
own drop. The tiles drop most, 28 to 33 mV on VDD, and the north row more than the south, because the
highest bump row stands 47 um below the die's north edge and the lowest 25 um above its south edge. The
spine's cells, the east end and the SRAMs follow at 23 to 24 mV. So the drop lies in the path that all of
them share, from the bumps through M9 and M8 to M7, and not in the hot spots of the top's own logic.

Two things made that path weak. M8 and M9 had one strap of 1.6 um a net every 25 um, about 6.3 ohm a
square for each net and layer, since the sign-off check gives them the sheet resistance of M7. The earlier
look at this grid had given them 0.01 ohm, which hid the mesh. And each bump fed one square of 1.6 um,
which adds the spreading resistance of that square.

Fix
---

=============================================================  ==========  ==========
grid, on the same placed top                                   VDD (mV)    VSS (mV)
=============================================================  ==========  ==========
first grid: M8 and M9 1.6 um every 25 um, one point a bump     33.4        24.3
first grid, points over a 16 um pad                            18.7        20.7
M8 and M9 2.0 um every 6 um, one point a bump                  9.4         10.8
M8 and M9 2.0 um every 12 um, points over a 16 um pad          10.5        11.9
M8 and M9 2.0 um every 6 um, points over a 16 um pad           6.6         7.4
the same with M7 every 4.86 um                                 5.3         5.6
=============================================================  ==========  ==========

These variants were built by the power stage on the same floorplan and laid into the placed top's DEF, so
that only the grid differs. The grid now has:

- M8 and M9 pairs every 6 um, each strap 2.0 um wide (the widest that M8 allows) with 1.0 um between VDD
  and VSS, the spacing that such straps need. They start with a pair at the first bump row and column.
  The M7 to M8 vias follow the crossings, from about 890 to 4,000 arrays of 26 x 7 cuts, and the M8 to M9
  vias from about 340 to 6,370 arrays of 17 x 18 cuts.
- Feed points over each bump's pad of 16 um, a third of the bump pitch, one strap width apart along every
  M9 strap of the bump's net whose centre line the pad covers (``bump_pad`` in ``flow/fpi_top.tcl``,
  written by ``make bumps``). That gives 464 points on VDD and 480 on VSS, at least 16 for each bump.

M1 to M7 are unchanged, so the tiles' M6 bands, the top's routing layers and the tiles' landings stay as they
were. Doubling M7 over the die would take another 2.4 mV off VSS, but it takes M7 tracks that the top routes
on, and the drop meets the share without it.

After the change the top was placed again from the floorplan, the bump table written anew and the estimate
repeated on that placement:

====================  ===========  ===========  ===========  ===========
figure                VDD before   VDD after    VSS before   VSS after
====================  ===========  ===========  ===========  ===========
worst drop (mV)       33.4         6.6          24.3         7.5
share of 0.7 V        4.77%        0.95%        3.48%        1.07%
tiles, south (mV)     28.3         6.6          21.2         5.5
tiles, north (mV)     33.4         5.8          24.3         7.5
SRAMs (mV)            24.5         4.0          14.4         3.5
spine cells (mV)      24.0         2.3          13.4         2.1
east end cells (mV)   22.9         2.5          12.8         2.4
====================  ===========  ===========  ===========  ===========

The worst points are now the tiles ``u_tile2`` (VDD) and ``u_tile7`` (VSS), and the maps
``ir_top_vdd_after.png`` and ``ir_top_vss_after.png`` show the top's own cells below 2.6 mV. Together
with the tile's own 0.33% the two levels come to 1.28% on VDD and 1.40% on VSS, against 2.4% at the virus
power.

Routing and timing
------------------

M8 and M9 carry no signal, yet the routability-driven global placement does not come out the same with
another grid, so placement, the clock tree and global routing were run again with the top's own stages
(``make global_route LEVEL=fpi_top``) on the first grid, on the new one, and on pairs every 6.4 um as a
second sample of the new kind:

=====================================  ============  ============  ============
after global routing                   first grid    new grid      6.4 um pairs
=====================================  ============  ============  ============
placed WNS (ps)                        +35.9         +34.2         +35.6
setup WNS at SS (ps)                   -32.3         +4.6          +8.0
setup TNS at SS (ps)                   -190.2        0             0
hold WNS at FF (ps)                    +1.0          +15.0         -3.9
gcell edges over capacity              3             55            1
wire length (um)                       1,358,835     1,360,344     1,356,384
=====================================  ============  ============  ============

The routing resources on M1 to M7 are the same in all three, so the differences come from the placement,
which moves with any change of the grid. The 55 edges of the new grid lie along the south edge of the spine
over column 2 (y = 65.5 to 67.3 um), each one track over its derated capacity. Neither the overflow nor the
timing follows the grid, so the new grid was kept for its drop.

The new grid's top was then routed in detail with the stages of commit ``34ebfdf``. It ended with +25.6 ps
of setup at SS, +7.5 ps of hold at FF and 108 router violations, all on M3 to M6 and all at the ports on
the west and east edges (33 shorts on M6, for example at (0.00, 129.95) um)::

   Viol/Layer          M3     V4     M5     V5     M6
   Short                0      0     10      0     33

None lies on M7, M8, M9 or their vias. The final stage then refused extraction for 31 port nets that touch
another net's metal, the fault that keeps the top's pins off the M6 straps in commit ``7555028``, so no
sign-off run of the routed top was possible here.

Not run
-------

The sign-off power and IR checks of the top wait for a routed top that extracts. The estimate uses placement's wire
estimates for power, and the top bench's activity was counted once, on a placement of the earlier commit
``adbcd2d``. Pins whose names the later placements do not share take the activity that the power analysis
propagates to them. The detailed route of the new grid was
not run here, and neither were DRC and the GDS checks on straps of 2.0 um, which the kit's rules allow but
no earlier run of this block has streamed. Current density was not looked at, and no figure here is at 1.25
times the virus power.

The top's sign-off power check counts its virus run from the start, so the load of about 1.7 us before the
virus proper dilutes the activity. The estimate above counts only the virus window, which the sign-off
configuration can ask for with ``from_ns = "virus_start_ns"`` and ``to_ns = "virus_end_ns"``.
