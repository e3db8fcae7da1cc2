Top placement repair
====================

Release 1.0's top holds 109,405 placed cells against 49,263 from synthesis. This record counts what the
placement and routing stages add, finds the cause of most of it, and gives the fix. All figures come from two
builds in this session: run H0, the flow of commit ``89292c5`` rebuilt from an empty build folder (it gave
release 1.0's top again, 109,425 cells without fill and taps by the DEF, with the same tile GDS checksum), and
run H1, the same flow with the router's noise cures turned off (commit ``266c38d`` and the two after it).

What the stages add
-------------------

In run H0 the placement of the top adds about 30,000 buffers before the clock tree, and global routing adds
25,000 more:

=========================== ============ ========================================================================
stage                       cells        what the stage adds
=========================== ============ ========================================================================
synthesis                   49,263
global placement            80,299       31,027 buffers from the timing-driven placement's repair, +31.9% area
placement                   79,688       854 buffers (repair_design), 28,109 cells resized by setup repair
clock tree                  78,962       1,340 clock buffers, 1,344 setup buffers, 4,363 hold cells
global route                109,425      25,043 buffers on 22,626 nets (repair_design), 9,428 hold cells
=========================== ============ ========================================================================

The timing-driven placement's repair does not name its reasons, so it was repeated with plain design and setup
repair on the spread placement with its 31,027 buffers taken out. That found 2,591 slew and 820 capacitance
violations and 3,389 long wires, inserted 12,447 buffers on 3,454 nets, and setup repair then started at
-675.8 ps on 5,014 endpoints and inserted 11,615 more. No fan-out limit is set anywhere. By unit, the
placement's buffers lay on the load bus into the SRAM write pins and the upper tree (7,800), the pool (5,608),
the result path (4,919), the upper tree and walkers (3,634), the hand-back links (3,410), the dispatch links
(3,157), ``scan_en`` (1,889) and the reset (144). Half of them stand on nets of 100 um or more, at 4.5 to 18
buffers a net, in chains of the smallest buffers that hold slews of 80 to 140 ps against a limit of 320 ps.

The paths that setup repair works on lie inside the top. The worst, -675.8 ps at placement, runs from the
pool's dispatch select (``u_pool.picked``) through the 24-way record mux to the dispatch transmitters
(``g_link[k].u_dispatch.disp_data``), with 961 ps in the select's buffer chain and 333 ps in repeaters on the
230 um record wire. The same paths have +172.7 ps after the clock tree on the global routes, because by then
the chains have been rebuilt. The tiles' pins are not among them (+188 to +595 ps at placement).

Four suspected causes were tried from the same databases and ruled out. An ideal latency of -220 ps on the
tiles' clock pins, the tiles' insertion delay, left the placement and the count as they were (29,249 buffers
against 29,356). The flow's constraints have the sign-off's uncertainty and derates, line for line. Running the
placement's repair later, or only in the placement stage, moved the buffers between stages but kept 27,285
to 29,998 of them. No fan-out limit was set.

Cause
-----

The router's design repair also cures noise. It buffers every net into a hardened block or over one for sharper
edges (message RSZ-9972), which no limit of the sign-off asks for, and those cures take the chains of small
buffers at 80 to 140 ps. At global route it found 21,263 such nets and put 25,043 buffers on them, and inside
the timing-driven placement it decided most of the 31,027. The flow now turns the cures off for the top (the
top's settings file of the router, see ``tools/README.rst``). The tile has no hardened block, and its layout
is unchanged.

============================================ ================ ================
figure                                       H0, cures on     H1, cures off
============================================ ================ ================
placement's own repair, area                 +31.9%           +8.8%
buffers of the placement's repair            31,027           about 9,200
placed cells, taps aside                     79,688           58,244
placement WNS, flow constraints              +38.6 ps         +45.5 ps
global route: design repair buffers          25,043           133
global route: cells, taps aside              109,425          72,525
hold cells after global route                13,791           12,676
global-route overflow after repair           28               10
============================================ ================ ================

Run H1 kept the stock clock tree and ended with 12,676 hold cells, 9,253 of them on scan inputs, so the cells
that the cures took were not the cause of the hold cells. Those come from the clock tree and the scan order
(``runs/top_clock_tree.rst``).

Not changed
-----------

Three changes at the cause of the remaining long nets were proposed and not tried, because the RTL is frozen and
the count is already within the aim: a register stage for the feature store's load bus in the blend strip
(7,800 of H0's placement buffers lay on the load bus), the pool's dispatch read registered before the wire to the
eight transmitters (one more cycle a dispatch, whose effect on the rate was not estimated), and guides that
keep the link registers beside their tiles. Setup repair put 994 cells on ``scan_en``'s trees although its
paths are timed at the 10 ns test clock, which was not explained. The sign-off constraints were not read on the
placement's paths.
