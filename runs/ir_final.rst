Static drop of both levels in the final sign-off
================================================

The maps below are drawn by ``scripts/ir_map.py`` from the ``ir`` folders of the clean sign-off run G2
(``runs/signoff_closure.rst``), one for each rail of each level. Each shows every cell's drop, the feed points as
small squares and the worst cell as a cross, and names its limit: the tile's share of 0.8% (5.6 mV) and the top's
of 1.6% (11.2 mV) of 0.7 V. The drop is read at the power of each level's virus run over its printed window::

   python3 scripts/ir_map.py build/signoff/fpi_tile --net VDD --out runs/ir_tile_vdd_final.png --limit 0.8 \
       --sources signoff/fpi_tile_feeds.toml --label "tile, virus window, final"
   python3 scripts/ir_map.py build/signoff/fpi_top --net VSS --out runs/ir_top_vss_final.png --limit 1.6 \
       --sources signoff/fpi_top_bumps.toml --label "top, virus window, final"

.. list-table::
   :header-rows: 1

   * - level
     - before the fixes
     - final sign-off (run G2)
   * - tile
     - ``ir_tile_vdd_before.png``, ``ir_tile_vss_before.png`` (``ir_tile.rst``)
     - ``ir_tile_vdd_final.png``, ``ir_tile_vss_final.png``
   * - top
     - ``ir_top_vdd_before.png``, ``ir_top_vss_before.png`` (``ir_top.rst``)
     - ``ir_top_vdd_final.png``, ``ir_top_vss_final.png``

======  ======  ================  ======  ================================================
level   rail    drop              limit   worst cell, from the check's report
======  ======  ================  ======  ================================================
tile    VDD     2.10 mV, 0.300%   0.8%    ``clkbuf_leaf_5__05547_`` at (59.08, 63.99) um
tile    VSS     2.22 mV, 0.317%   0.8%    ``clkbuf_leaf_5__05547_`` at (59.08, 63.72) um
top     VDD     6.95 mV, 0.993%   1.6%    ``u_tile2``, a macro, at (268.73, 31.14) um
top     VSS     7.87 mV, 1.124%   1.6%    ``u_tile7``, a macro, at (378.31, 191.19) um
======  ======  ================  ======  ================================================

Tile
----

The tile needed no hot-spot fix. Both rails peak along the pin edge over the bank channel, where the row
register's clock gate and the last leaf buffers of the clock tree sit above the top row of landings and inside the
M6 band, which keeps only the tile's base straps. The distance lanes, which the specification names as the place
where current concentrates, stay below the pin edge's drop on both rails. More straps at the hot spot would go into
the band, whose M6 tracks belong to the top (the final layout takes up to 289 of a band's 295 usable tracks, over
``u_tile6``), or onto M5 beside the bank pins, where the tile's own routing is tightest. The worst rail takes
40% of the tile's share.

Top
---

The first grid, with M8 and M9 straps of 1.6 um every 25 um and one feed point a bump, dropped 33.4 mV on VDD
and 24.3 mV on VSS on the placed top, three times the top's share, and the tiles dropped most because the whole
block's current shared the path from the bumps through M9 and M8 to M7 (``ir_top.rst``). The fix was in that
path: M8 and M9 straps of 2.0 um every 6 um, and feed points over each bump's pad of 16 um. On the placed top the
drop fell to 6.6 mV on VDD and 7.5 mV on VSS. In the final sign-off the worst instances are again tiles, which the top's check counts
as macros at their own virus power, with the top's own cells lower, so no hot spot of the top's logic needed straps of its own. Doubling M7 over the die
would take another 2.4 mV off VSS on the placed estimate, but M7 carries the top's buses along the spine and the
scan inputs over the tiles, and the drop meets the share without it.

Both levels
-----------

Static drop is linear in the load current, so the limit of 3% at 1.25 times the virus power is 2.4% at the virus
power itself. The two levels' worst drops add to 1.29% on VDD and 1.44% on VSS at the virus power, or
1.62% and 1.80% at 1.25 times it, against 3%. No run was made at 1.25 times the virus power; the
figures at that power are the linear scaling of the measured ones. The SRAMs are counted at the specification's
2.0 mW a bank and 3.5 mW a feature macro, so the top's figures are estimates for the memories.
