First routing of the top
========================

The top was taken from its legalized placement through the clock tree, global and detailed routing,
antennas, fill and the final stage, on the routed tile's views, with::

   make route-top

which runs the tile's flow and views first where they are missing. The stages after placement time SS and
FF in one session with the flow constraints, in which ``scan_en`` is free, and free the kit's HB delay
cells for hold repair. From the synthesized netlist to the final stage the top takes 17 minutes with 4
threads, 8.5 of them in detailed routing. Runs 2 to 4 below come from the RTL of commit ``38edcee``, the
trials before them from the RTL before commit ``c5e471b``. The SRAMs have a typical view only, so every
timing figure that involves them is an estimate.

Clock tree
----------

The tiles' clock pins are sinks of the tree with the insertion delay of their timing views (190 to 310 ps
at SS, by slew). The SRAMs' clock pins are taken off the net before the tree is built, as the closing
notes of the sign-off command advise. Three trials set how they come back and what the tree is built from:

1. With the stock cells, one BUFx2 leaf drove the clock pins of tiles 0 and 4 across the spine, at a slew of
   298 ps and 85 ps after the other tiles. Each SRAM hung on the leaf net with the nearest driver arrived
   anywhere from 362 to 696 ps at SS, against registers at 550 to 612 ps::

      g_bank[1].u_ram.u_sram/clk                    362.2
      u_result_path.u_store.g_macro[3].u_ram.u_sram/clk  696.4

   Two banks had landed on a tile's clock net, and the feature macros lie up to 111 um from any register
   that no clock gate drives.
2. With BUFx4f as the smallest tree cell, the tiles' pins came within 10 ps of each other at a slew of
   18 ps. Each SRAM now gets a BUFx8 of its own at its pin, fed from the nearest net of the ungated tree
   whose arrival leaves the buffer's 45 ps to the registers' mean. The SRAMs then arrived at 580 to 648 ps,
   with the feature macros last because their feeding nets lie 60 to 110 um away.
3. The clock was routed on M4 to M7. After global routing its latency at SS rose from 572 to 665 ps on
   average and the registers spread over 212 ps, so 6,751 hold cells followed. The clock now routes on M5
   to M7 only, where its wires were estimated. The SRAM buffers are also aimed 50 ps before the mean, so
   that the SRAM inputs, which need about 50 ps of hold, get most of it from the clocks' offset. The setup
   paths into the banks keep over 500 ps.

============================================  =============  =============
after the tree stage's repair                 trial 2        trial 3
============================================  =============  =============
SS setup WNS (ps)                             +33.2          +14.4
SS / FF hold WNS (ps)                         +16.7 / +10.0  +17.1 / +10.0
hold cells                                    5,938          3,968
spread of registers and SRAMs, SS (ps)        91.0           74.9
============================================  =============  =============

The tree has 13 levels and about 1,600 buffers. Its latency is 550 to 580 ps at SS, far more than the
tile's 220 ps, and the 5% derates on that latency cost the scan paths between flops of different gated
branches up to 60 ps of hold at FF. Most of the hold cells sit on such ``SI`` pins (2,680 of the endpoints
under the margin at FF) and on the SRAM inputs (1,188).

Global routing
--------------

With a quarter of every layer held back the first routes overflowed on 4,248 gcell edges, almost all in
the spine over tile columns 1 and 2 and in their bank channels, and repair left 4,861 and a WNS of -108.6
ps. A tenth held back left 4 edges and none left 2. M2 to M5 now keep a tenth and M6 and M7 nothing::

   overflow after repair: 19 gcell edges

M4 carries 35% of its tracks and M6 27%. The top's wires stay off the tiles below M6 and off their M6
outside the bands, because the floorplan's blockages close those layers.

Detailed routing
----------------

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_tile1/hb_first (fpi_tile). 4332 pins have none

The floorplan placed the macros with ``-exact``, which leaves their pins between tracks. Without it each
macro moves by 12 to 72 nm to the nearest place that puts its pins on track. The next run left 157
violations after its last round. 111 of them were at the west and east edges, where 44 of the M6 pins lay
on the tracks of the M6 strap pairs, which run to the die's edge::

   Short net:s_load_tdata[221] net:VDD (0.0000, 119.2320) - (0.0830, 119.2640) on Layer M6

The pins now keep clear of every strap pair and 0.25 um on each side, and the next run left 67. Run 4
repeats run 3 from its placement with the HB delay cells kept out of slew and setup repair (below):

=================================  =========  =========  =========
router violations                  run 2      run 3      run 4
=================================  =========  =========  =========
west and east edges                111        2          2
tiles' pins                        34         34         30
bank channels of columns 1 and 2   12         31         13
total                              157        67         45
=================================  =========  =========  =========

The violations at the tiles' pins repeat in every south tile at the same pins (``disp_data[2]``,
``disp_data[35]``, ``hb_data[1]``, ``hb_data[33]``, ``hb_data[46]``) and at ``bank_addr[0]`` of every
tile. The tile's abstract has obstructions that reach the pin edge and touch these pins. At
``disp_data[2]`` an M5 obstruction from x = 8.064 to 11.256 um covers the top 37 nm of the tile, where the
pin stands at x = 8.064 to 8.088 um, so any via onto the pin meets it. The north tiles' copies of the same
pins were reached from the spine through M3 and M4 without a fault. The rest lie where the north tiles'
bank pins meet the centre's logic in columns 1 and 2.

The final stage writes the database, DEF and netlist, finds no open, no antenna fault and no top wire over
a tile below M6 or outside a band, then stops in extraction on the shorts (25 in run 3, 4 in run 4)::

   [ERROR RCX-0577] 25 faults of the layout; no parasitics are kept.

So ``make route-top`` ends there. The GDS of run 3 was streamed by hand from the final DEF, with the
tile's GDS merged into all eight instances (2,057,930 cell instances, 6 minutes), and the picture
``top_route.png`` drawn from the same DEF.

Timing
------

=================================  ==========  ==========  ==========
figure                             run 2       run 3       run 4
=================================  ==========  ==========  ==========
placed WNS (ps)                    +41.5       +36.0       +36.0
SS setup WNS after the tree (ps)   +15.3       +0.9        +3.2
SS setup WNS after global route    +6.9        -15.9       -34.3
SS setup WNS, extracted (ps)       +20.5       -34.8       -32.7
SS setup TNS, extracted (ps)       0           -113.8      -58.2
FF hold WNS, extracted (ps)        +10.6       -3.4        +2.2
hold cells, tree and global route  11,590      12,136      11,996
global-route overflow (edges)      19          19          2
router violations                  157         67          45
cell area (um2, with macros)       89,917      90,213      90,388
=================================  ==========  ==========  ==========

No repair runs after detailed routing. The worst setup path of run 3 runs from the pool's head select to
its done tag through ten HB1xp67 delay cells, which the tree and global-route stages had taken as buffers
for slew and setup, because the shared corner set-up frees them for hold repair::

   rebuffer401/Y (HB1xp67_ASAP7_75t_SL)        38.8  718.3
   load_slew64939/Y (HB1xp67_ASAP7_75t_SL)     33.2  751.4
   ...
   u_pool.done_tag[0]$_DFF_P_/D                     1546.6   -34.8 (VIOLATED)

The top's stages now bar them again around slew and setup repair. Run 4 has none on its worst paths, which
are the long wires from the hand-back links of the west tiles to the pool entries' best lists, and its
setup misses are fewer but as deep. Run 3's placement differs from run 2's only by the pins' places, and
its setup after the tree is 14 ps worse, so these figures move that much from one placement to the next.

The registers of the top arrive from 535.0 to 632.8 ps at SS on extracted wires (294.6 to 354.8 ps at FF),
and the SRAMs from 521.8 to 557.9 ps. The tiles' clock pins arrive at 328 to 346 ps, to which each tile
adds 206 to 234 ps of its own (its final stage's figures), so the tiles' registers lie at 534 to 580 ps.
Across the block that is 98.3 ps at SS and 63.8 ps at FF, just inside the 100 ps target. It was not
measured by flat timing, and the latest registers (the pool entries' ``root`` bits) decide it.

Run 5 built the same RTL again from the floorplan with the scripts of commit ``8ee5807``, which hold the HB
fix and the top's newer M8 and M9 straps (2.0 um pairs every 6 um). It placed at +26.1 ps, met setup after
the tree (+8.8 ps at SS) and after global routing (+9.7 ps, one overflowing edge, hold -5.0 ps at FF), but
its detailed route did not converge: 24,188 violations at the start, 305 after ten passes and still 115
after 14 iterations and 21 minutes, so it was stopped. Whether the new straps take room from the top's M7
wires was not checked.

Sign-off
--------

Before routing, ``signoff run signoff/fpi_top.toml --early`` on a placed DEF, with the tile's views named by
``-D build=...``, passed lock, sdc, constrained, exceptions and taps in 6.8 minutes. Run 3 was checked
with::

   signoff run signoff/fpi_top.toml --only slack,electrical,clocks,placement,routing,grid,macros \
     -D build=build/top_route/impl --out build/top_route/signoff-top

::

   PASS  placement    4 of 4 items passed, 128 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  macros       15 of 15 items passed, 929 s
   PASS  electrical   13 of 13 items passed, 1530 s
   FAIL  slack        32 of 36 items passed, 1534 s
     fail setup/func/SS: -0.009673 ns, u_pool.head_select[11]$_DFF_P_/QN to u_pool.done_tag[0]$_DFF_P_/D;
          9 of 34539 endpoints miss, by 0.03802 ns in all
     fail min_period/func/SS: -0.15333 ns, u_tile0/clk; 8 of 8 endpoints miss, by 1.227 ns in all
     fail hold/func/FF: -0.004731 ns, u_pool.beat1_data[63]$_DFF_P_/QN to
          u_pool.g_entry[14].u_entry.best[62]$_SDFF_PP1_/SI; 1 of 34539 endpoints miss
     fail hold/shift/FF: the same path
   FAIL  routing      4 of 16 items passed, 2466 s
     fail shorts: 14 shorts: _016261_ to net80995 on M3 at 165.753 151.397 um, ...
   PASS  clocks       10 of 10 items passed, 4553 s
   SIGNOFF FAIL fpi_top (not signed off): 5 passed; failed: routing, slack

Sign-off reads setup 25 ps better than the flow's extracted figure (-9.7 against -34.8 ps) and hold at FF
1.3 ps worse. The setup misses are the HB path above. ``min_period`` fails on every tile because the
tile's SS view gives its clock pin a minimum period of 1,153 ps (741 at TT, 562 at FF), although the tile
meets 1.0 ns at SS in its own sign-off. That is a fault of the tile's view, which the top cannot mend. The
routing items are the router's 76 violations by rule (67 in the flow's count), and the trace finds 14
shorts between signal nets, all in the bank channels of columns 1 and 2 (x = 165 and 275 um) just south of
the north tiles. The violations at the tiles' pins appear only as router rules against the abstract's
obstructions, not as shorts in the trace.

The run took 76 minutes, 4,553 s of it in the clocks check.

====================================  ============
sign-off figure of run 3              value
====================================  ============
setup WNS, func at SS                 -9.7 ps
setup WNS, func at TT / FF            +170.0 / +216.4 ps
hold WNS at FF, func and shift        -4.7 ps
hold WNS at SS                        +1.2 ps
clock skew over the top's registers   89.9 ps
port registers from the mean arrival  24.6 ps
clock slew at TT                      53.2 ps
mean clock latency at SS              578 ps
placed cells, without fill and taps   111,892
cell area without fill (um2)          14,337.8
utilization of the core               75.6%
signal wire (um)                      1,215,288
router violations                     76
====================================  ============

The skew figure counts only the top's own registers, not the tiles'.

Open
----

The router violations at the tiles' pins need obstructions in the tile's abstract that stop short of its
pin edge. The rest, and the timing misses of run 3, need a repair after detailed routing or more room in
the north bank channels of columns 1 and 2. DRC, LVS, the power and IR checks and the scan shift
simulation were not run. The SRAM figures rest on the kit's typical view.
