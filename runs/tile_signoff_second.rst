Second whole sign-off of the tile: 200 nm pins
==============================================

The tile's pins were lengthened from 84 nm (M5) and 37 nm (M3) to 200 nm, so that the top's router lands a
via on each with room before the tile's own metal (``runs/top_route_second.rst``). Every other input of the
tile is that of its first sign-off (``runs/tile_signoff_first.rst``, run 3).

Two whole runs of ``signoff run signoff/fpi_tile.toml -j 4 --record`` were made this session:

* Run 4, on the tile of commit ``174afbb`` (the old 84 nm pins) in the main build folder: SIGNOFF PASS, 26
  checks passed, in 25.8 minutes. Its figures were equal to run 3's in every column of ``runs/signoff.csv``,
  so the flow repeats exactly from an empty build at 4 threads.
* Run 5, on the tile of commit ``1250288`` (200 nm pins) in an export of that commit, its GDS streamed at
  commit ``983ec08`` without time stamps. This is the tile that the top of ``runs/top_route_second.rst``
  (run C) merges, and the run that the top's ``levels`` check reads. A first try of run 5 started before the
  tile's GDS had been streamed; its drc and lvs failed on the missing file, and it was run again whole.

Run 5::

   PASS  equiv        5 of 5 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  slack        30 of 30 items passed, 746 s
   PASS  power        3 of 3 items passed, 763 s
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1583 s
   SIGNOFF PASS fpi_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Items of run 5 (from its ``report.json``)::

   slack  setup/func/SS  0.04518 ns (at least 0), lane_context[3][1]$_DFF_P_/QN to u_merge.ahead_q[1][7]$_DFF_P_/D
   slack  hold/func/SS   0.021344 ns (at least 0), u_fetch.row_query[1]$_DFF_P_/QN to g_lane[4].u_lane.saved_index[0]$_DFF_P_/SI
   ir     drop/VDD       0.29057 % (at most 0.8), 2.03 mV at clkbuf_leaf_5__05547_ (59.076, 63.99)
   ir     drop/VSS       0.307 % (at most 0.8), 2.15 mV at clkbuf_leaf_5__05547_ (59.076, 63.72)
   power  total          8.951 mW on the run test=virus, mode func, corner TT
   routing rules         0 violations
   lvs    shorts         0 shorts

=====================================  ==============  ==============
figure                                 run 3 (84 nm)   run 5 (200 nm)
=====================================  ==============  ==============
setup WNS, func at SS (ps)             +39.5           +45.2
hold WNS, at FF (ps)                   +10.7           +11.5
clock skew (ps)                        22.9            18.1
clock latency at SS (ps)               n/a             225.5
clock slew at TT (ps)                  n/a             31.6
power, virus run at TT (mW)            8.81            8.95
static drop, worst rail                0.330%          0.307%
cell area (um2)                        3,939.7         3,968.5
signal wire (um)                       120,536         123,573
=====================================  ==============  ==============

``runs/signoff.csv`` holds run 5's figures, written by ``--record``. The tile's hand-off views of the same
build are in ``build/handoff/fpi_tile`` after ``make handoff`` (GDS, abstract, Liberty and SPEF at SS, TT and
FF, netlist and both modes' SDC).
