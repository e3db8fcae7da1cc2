Closure: the clean sign-off of both levels
==========================================

Each run below is ``make signoff`` in a fresh clone of the named commit, with no build folder, so that make built
both levels from the RTL to GDS, ran the sign-off command on the tile and then on the top with ``-j 15`` and
``--record``, and then ran the project's own scripts: the scan shift through every chain of both routed netlists,
the four-state reset run, flat timing in both modes at SS and FF with the scan-shift hold check, the targets and
both benches with assertions. Run G1 found one miss, which the ECO stage now mends, and run G2 signed both levels
off. The clone lies outside the project's parent folder, so the sign-off command's lock check found no lock there
and counted itself not applicable; ``signoff lock`` in the working tree gives LOCK PASS.

Run G1: commit ``1c65e63``
--------------------------

Run G1 built the tile and the top of run F3 byte for byte (the same checksums of both GDS files, the top's DEF
and netlist as the working tree's build) and took 88 minutes: 2.1 to build the tile, 24.2 the top, 8.6 for the
tile's sign-off and 50 for the top's. Its summary::

   sign-off summary
     fpi_tile             SIGNOFF PASS, signed off
     fpi_top              SIGNOFF FAIL; failed: clocks
     scan-shift-fpi_tile  pass (0.1 min)
     scan-shift-fpi_top   pass (0.3 min)
     reset-x-fpi_tile     pass (0.0 min)
     reset-x-fpi_top      pass (0.1 min)
     flat-timing          FAIL, exit 2, log build/signoff/logs/flat-timing.log
     targets              pass (0.1 min)
     bench-assert         pass (0.3 min)
   signoff: not signed off

The top passed 27 checks, ``equiv``, ``rtl`` and ``routing`` among them, and failed two items of ``clocks``::

   FAIL  clocks       8 of 10 items passed, 3016 s
         fail port_skew/func/SS/core_clk: 0.061983 ns (at most 0.05), u_query_ingress.tag[5]$_DFF_P_/CLK at 0.6337, mean 0.5718; 1 of 607 port registers over
         fail port_skew/func/TT/core_clk: 0.051505 ns (at most 0.05), u_query_ingress.tag[5]$_DFF_P_/CLK at 0.4627, mean 0.4112; 1 of 607 port registers over

Flat timing failed on the same register::

   FAIL  SS block skew 101.6 ps (at most 100)
         latest   u_query_ingress.tag[5]$_DFF_P_/CLK
         earliest u_tile5/u_contexts.g_context[1].u_context.stack[7][12]$_DFFE_PP_/CLK

Cause. The query ingress's other fifteen tag registers stand at x = 11 to 68 um, beside the query port, and
``tag[5]`` at (312.4, 134.2) um, in the spine's centre among the pool entries that it drives. The guides seed
the ingress's registers at the west end, and the timing-driven placement after them drew this one away. Its
clock comes from the ingress's data gate through a branch of its own: two BUFx4f and a BUFx6f that drives
about 100 um of wire, then a BUFx4f leaf that drives this register alone, with 65.7 ps of slew at its input.
In the flow's timer at SS the register's clock arrived at 630.1 ps against a mean of 570.7 ps, and no other
port register lay more than 40 ps after the mean.

Fix (commit ``bdaad7d``). The ECO stage now finds every port register, by tracing the logic from each port
other than ``clk`` and ``scan_en`` to the first registers, and reads each register's clock arrival at SS on
extracted wires. A port register over 40 ps after the mean loses a leaf buffer that drives it alone, and the
buffers up its branch that drive two loads or fewer become BUFx16f, the strongest tree buffer. The stage wrote::

   u_query_ingress.tag\[5\]$_DFF_P_: clock at 630.1 ps, 59.4 ps after the mean
   u_query_ingress.tag\[5\]$_DFF_P_: leaf clkbuf_leaf_10__018063_ taken out
   u_query_ingress.tag\[5\]$_DFF_P_: clkbuf_4_7__f__018063_ from BUFx6f_ASAP7_75t_R to BUFx16f_ASAP7_75t_R
   u_query_ingress.tag\[5\]$_DFF_P_: clkbuf_3_4_0__018063_ from BUFx4f_ASAP7_75t_R to BUFx16f_ASAP7_75t_R
   u_query_ingress.tag\[5\]$_DFF_P_: clkbuf_2_2_0__018063_ from BUFx4f_ASAP7_75t_R to BUFx16f_ASAP7_75t_R
   new or resized cells 4, moved cells 3, removed cells 1, nets routed again 6

On the working tree's build of that commit the latest register of the top arrived at 614.1 ps (the flow's
timer, SS), the flow's setup at SS went from +7.2 to +4.5 ps, hold stayed at +6.8 ps at FF, and flat timing
passed with a block skew of 85.6 ps at SS and 53.6 ps at FF.

Run G2: commit ``bdaad7d``
--------------------------

Run G2 built the same layout as the working tree's build of that commit (equal checksums of the top's DEF and GDS
and of the tile's GDS, which is still run 5's, ``e287aae3``) and took 106 minutes: 1.9 to build the tile, 21.8 the
top, 9.3 for the tile's sign-off and 69 for the top's, whose two timing audits at SS ran 41 minutes each (34 in
run G1). Both verdicts and the summary::

   SIGNOFF PASS fpi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   sign-off summary
     fpi_tile             SIGNOFF PASS, signed off
     fpi_top              SIGNOFF PASS, signed off
     scan-shift-fpi_tile  pass (0.1 min)
     scan-shift-fpi_top   pass (0.3 min)
     reset-x-fpi_tile     pass (0.0 min)
     reset-x-fpi_top      pass (0.1 min)
     flat-timing          pass (2.9 min)
     targets              pass (0.1 min)
     bench-assert         pass (0.3 min)
   signoff: signed off

The top's check groups::

   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  bench        13 of 13 items passed, 131 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  crossings    2 of 2 items passed, 206 s
   PASS  design       14 of 14 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  coverage     4 of 4 items passed, 257 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  gatesim      20 of 20 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  lvs          7 of 7 items passed, 1173 s
   PASS  macros       15 of 15 items passed, 1404 s
   PASS  rtl          7 of 7 items passed, 1585 s
           note: not a full proof: 1136 of 49054 compare points rest on 20000 random cycles (...)
   PASS  electrical   13 of 13 items passed, 1609 s
   PASS  parasitics   3 of 3 items passed, 1620 s
   PASS  slack        36 of 36 items passed, 1626 s
   PASS  corners      11 of 11 items passed, 1628 s
   PASS  power        3 of 3 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  routing      6 of 6 items passed, 2708 s
   PASS  exceptions   3 of 3 items passed, 4157 s
   PASS  clocks       10 of 10 items passed, 4158 s
   PASS  constrained  19 of 19 items passed, 4158 s
   PASS  sdc          20 of 20 items passed, 4159 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The tile's groups passed as in run G1, with 26 checks.

Figures of run G2, from each level's ``report.json`` and the own scripts' logs. TNS is 0 wherever the worst slack is
positive, which it is in every row.

==========================================  ===================  ===================
figure                                      tile                 top
==========================================  ===================  ===================
setup WNS, ``func`` at SS                   +45.2 ps             +16.6 ps
setup WNS, ``func`` at FF                   +323.9 ps            +205.1 ps
setup WNS, ``shift`` at SS                  +6,647.5 ps          +6,422.0 ps
setup WNS, ``shift`` at FF                  +6,823.9 ps          +6,669.7 ps
hold WNS, ``func`` at SS                    +21.3 ps             +22.3 ps
hold WNS, ``func`` at FF                    +11.5 ps             +7.1 ps
hold WNS, ``shift`` at SS                   +21.3 ps             +22.3 ps
hold WNS, ``shift`` at FF                   +11.5 ps             +7.1 ps
TNS, every mode and corner                  0                    0
clock skew over the level's registers       18.1 ps              74.6 ps
port registers from the mean arrival, SS    6.9 ps               26.0 ps (50 allowed)
mean clock arrival at SS, FF                225.5, 123.7 ps      571.8, 320.1 ps
power on the virus window, TT               9.23 mW              160.5 mW with tiles and SRAMs
static drop, VDD                            0.300% (2.10 mV)     0.993% (6.95 mV)
static drop, VSS                            0.317% (2.22 mV)     1.124% (7.87 mV)
drop limit of the level                     0.8%                 1.6%
DRC violations judged, windows              0, 36 of 70          0, 249 of 1,242
router violations, opens, shorts            0, 0, 0              0, 0, 0
LVS shorts and opens                        0 and 0              0 and 0
placed cells, fill and taps aside           24,090               109,405
cell area, macros aside                     3,968.5 um2          14,273.1 um2
mutants caught, all                         29 of 30             27 of 30
==========================================  ===================  ===================

Flat timing across the hierarchy on the final databases (``make flat-timing``)::

   PASS  SS func setup_wns 12.2 ps
   PASS  SS func hold_wns 21.4 ps
   PASS  FF func setup_wns 205.2 ps
   PASS  FF func hold_wns 6.8 ps
   PASS  SS shift hold_wns 21.4 ps
   PASS  FF shift hold_wns 6.8 ps
   PASS  FF scan_core scan input hold 6.8 ps, 0 violations
   PASS  FF scan_core hold of 160 scan hops across the tile boundary 34.1 ps
   PASS  SS block skew 85.6 ps (at most 100)
   PASS  FF block skew 53.6 ps (at most 100)

Skew inside each tile is 19.6 ps at SS and 13.3 ps at FF in flat timing. The targets script passed every item:
SLVT 4.5% of the tile's cells and 13.0% of the top's, the tile outline 98.82 x 65.88 um at 57.7% starting
utilization, channels of 10.76 to 10.91 um, and 6 to 289 of a band's 295 or 296 M6 tracks taken by the top with
no top wire on M6 outside a band. The scan shift passed 32 chains of the top and 8 of the tile, and the reset run
found every control output known after reset at both levels.

Burn-down by class
------------------

=========================  ==================================  ========================================
class                      before (top run E, commit 69f7cba)  run G2 (commit bdaad7d)
=========================  ==================================  ========================================
setup, SS                  +22.3 ps                            +16.6 ps
hold, FF                   +7.5 ps                             +7.1 ps
electrical                 13 of 13 (after run C's miss)       13 of 13
routing rules              142 end-of-line markers             0
equivalence, macros        32 of 5,860 tile inputs differ      0 (``equiv`` 6 of 6, ``rtl`` 7 of 7)
clocks, port skew          passed                              26.0 ps (62.0 ps in run G1)
block skew, flat           72.6 ps                             85.6 ps (101.6 ps in run G1)
power on the virus load    151.3 mW (old case)                 160.5 mW (new case)
drop, worst rail           1.09% VSS                           1.124% VSS
=========================  ==================================  ========================================

The routing markers and the two macro items are fixed at their cause (``runs/top_route_third.rst``), and the
undecided registers of ``rtl`` now rest on the check's random runs, since nothing differs. The late port register
of run G1 is mended by the ECO stage. The pending list is empty.

Power and drop on the new virus load
------------------------------------

The new virus case (``runs/virus_load.rst``) keeps the weight unit busy in 0.988 of its window, against 0.470, and
the tile's power is now read over its own window.

=============================  ============================  ============================
figure                         before                        after (run G2)
=============================  ============================  ============================
tile power                     8.95 mW, whole run (run 5)    9.23 mW, 27.5 to 6,839.5 ns
tile drop, worst rail          0.307% VSS (run 5)            0.317% VSS
top power                      151.3 mW (run E)              160.5 mW, 1,896.5 to 4,603.5 ns
top drop, VDD and VSS          0.96% and 1.09% (run E)       0.993% and 1.124%
=============================  ============================  ============================

The maps and the hot spots are in ``runs/ir_final.rst``.

Release runs
------------

With the pending list empty, each level was run with ``signoff run signoff/NAME.toml --release`` in run G2's
clone after ``make handoff``, each with its own output folder::

   SIGNOFF PASS fpi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fpi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's took 15 minutes at ``-j 8`` and the top's 63 minutes at ``-j 12``; the tile's ``record`` check passed 37
of 37 items. ``make handoff-check`` on the hand-off folders of run G2 passed all 8 runs within 0.001 ps.

What was not run or is an estimate
----------------------------------

* DRC ran on the sampled windows named above, and LVS traced metal and vias to the cells' pins without device
  extraction, as the sign-off command does for ASAP7.
* The SRAMs have typical timing views only, so the paths through them are estimates with a 10% derate, and their
  power is the specification's 2.0 and 3.5 mW.
* The pictures of the signed-off layouts are ``runs/top_signoff_closure.png`` (small copy
  ``runs/top_signoff_closure_small.png``), drawn from the working tree's build of commit ``bdaad7d``, whose DEF
  equals run G2's, and ``runs/fpi_tile_route_second.png`` for the tile, whose layout is run 5's.
* ``runs/signoff.csv`` holds run G2's figures, written by ``--record``. The ``record`` check compares later runs
  with them.
