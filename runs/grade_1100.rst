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
