Static drop of the tile
======================

The tile's drop is measured by the sign-off IR check at the power of the tile bench's virus run, fed only
where the top's M7 straps land on the tile's M6 pins. The run below took the tile routed from commit
``d623f3b`` in a private build folder, with the feed table of this commit::

   signoff run signoff/fpi_tile.toml --only power,ir --out FOLDER -D build=BUILD
   python3 scripts/ir_map.py FOLDER --net VDD --out runs/ir_tile_vdd_before.png --limit 0.8 \
       --sources signoff/fpi_tile_feeds.toml --label "tile, virus run"

Feed points
-----------

The earlier table assumed landings every 10 um with VSS halfway between the VDD landings. The top's M7 straps
are in fact pairs every 9.72 um with the VSS strap 1.024 um east of the VDD strap, and the tile pitch of
109.62 um is not a multiple of 9.72 um, so each tile column sees the pairs at its own offset.
``flow/tile_feeds.tcl`` now reads the top's power stage, takes every M6 to M7 via of a rail that stands on a
tile pin of the same rail, and checks that both tiles of a column share them (``make feeds``). It reports:

======  ===================  ===================  ==================
column  first VDD, last VDD  first VSS, last VSS  widest edge stub
======  ===================  ===================  ==================
0       2.000, 89.480 um     3.024, 90.504 um     9.34 um (VDD, east)
1       9.056, 96.536 um     0.586, 97.560 um     9.06 um (VDD, west)
2       6.248, 93.728 um     7.272, 94.752 um     7.27 um (VSS, west)
3       3.584, 91.064 um     4.608, 92.088 um     7.76 um (VDD, east)
======  ===================  ===================  ==================

Each column has ten landings on each of the twelve M6 straps of a rail, and column 1 an eleventh on VSS at the
west edge. To choose the column, the sign-off solver was run again on one earlier build of the tile (commit
``7fd0c12``) with the instance power of its own virus run and each column's points in turn:

=====================  ==========  ==========
feed points            VDD (mV)    VSS (mV)
=====================  ==========  ==========
10 um, VSS halfway     1.922       2.011
column 0               1.908       2.095
column 1               1.893       2.057
column 2               1.876       2.055
column 3               1.871       2.038
=====================  ==========  ==========

Column 0 is the worst on both rails, so the table holds column 0's 120 points for each rail. The four columns
differ by 2% at most, because the worst cells do not sit between landings.

Drop
----

::

   PASS  power        3 of 3 items passed, 253 s
   PASS  ir           2 of 2 items passed, 392 s
   figures: power_mw=8.8135
   drop/VDD  0.33 % (at most 0.8), 2.31 mV at u_fetch.u_row_gate.u_icg (48.384, 63.99)
   drop/VSS  0.314 % (at most 0.8), 2.2 mV at clkbuf_leaf_5__05547_ (56.106, 63.72)

===========  ==========  ==========  ============
rail         drop (mV)   share       tile limit
===========  ==========  ==========  ============
VDD          2.31        0.330%      0.8%
VSS          2.20        0.314%      0.8%
===========  ==========  ==========  ============

The maps (``ir_tile_vdd_before.png``, ``ir_tile_vss_before.png``) show each cell's drop, the feed points as
small squares and the worst cell as a cross. Both rails peak along the pin edge over the bank channel, where
the row register's clock gate and the last leaf buffers of the clock tree sit above the top row of landings
(60.8 um) and inside the M6 band, which keeps only the base straps. No cell of the distance lanes drops more
than 1.7 mV, and no cell below 55 um more than 1.31 mV.

Hot spots
---------

No hot-spot straps were added to the tile. Its worst rail takes 41% of the tile's share, and more straps at the
pin edge would go into the band, whose M6 tracks belong to the top, or onto M5 beside the bank pins, where
routing is already the tightest. A change of the tile's grid would also make the tile and the top rebuild.
The maps above therefore stand for the tile both before and after the fixes, which were all made in the top
(``ir_top.rst``).

Not run
-------

Only the power and ir checks ran. The map has no picture of the M6 between landings, only the cells.
