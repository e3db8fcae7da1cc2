Release 1.2.2 layouts
=====================

Release 1.2.2 is release 1.2.1's RTL and tile, with the top laid out again by a mended clock-tree stage. Release
1.2.1's top (run C2) had clocked its registers 526.2 ps after ``clk`` on average at SS, over the 491.9 ps that the
project lists for the missed aim of 400 ps. Runs V1 and V2 rebuilt the top from its placed database in the
working build, and run C3 is ``make signoff`` of commit ``c85bd65`` from a fresh clone with an empty build folder
and the lock beside it, with ``--record``. C3's tile GDS is C2's, byte for byte.

======= ============================================================ =================================================
run     change                                                       outcome
======= ============================================================ =================================================
V1      the root buffer on the legal site nearest the ``clk`` pin     top routed clean, flow +6.4 ps setup at SS and
        over the span of every row                                   +14.3 ps hold at FF, registers at 493.5 ps at
                                                                     SS; sign-off's ``slack`` and ``clocks``
                                                                     (``--only``) give +15.9 ps, +14.0 ps and a
                                                                     latency of 492.5 ps
V2      V1 without the 20 ps routing allowance in the alignment      top routed clean, flow +13.6 ps setup at SS and
                                                                     +14.4 ps hold at FF, registers at 469.0 ps at
                                                                     SS; flat timing +11.6 ps and +12.1 ps
C3      clean ``make signoff`` of ``c85bd65``                         SIGNOFF PASS at both levels, every own script
                                                                     passed, latency 471.3 ps, 57 minutes at -j 15
======= ============================================================ =================================================

Cause
-----

Run C2's clock-tree stage reported the tile pins about 45 ps later than release 1.1's tree had (run H2)::

    C2   SS tile pins at 280.1 280.4 280.5 280.2 282.9 283.2 283.3 283.0 ps
    H2   SS tile pins at 233.4 233.4 233.3 233.4 236.3 236.2 236.2 236.3 ps

Timing C2's clock-tree database at SS showed where the time went. The clock port drove 26.5 fF, which a root
buffer beside the pin cannot present::

     Fanout    Cap   Slew  Delay   Time   Description
         1   26.5  205.2   80.2   80.2 ^ clk (in)
         2   20.6   32.4   41.4  121.6 ^ clock_root/Y (BUFx12f_ASAP7_75t_SL)

The root stood at x = 92.34 um, against the pin at x = 0. The stage held the root on a legal site since commit
``5bc1387``, and took that site from the row whose origin lies nearest the pin in y. The rows at the pin's height
are cut around bank 0 and its halo, which the pin faces, and the segment that the sort chose starts at
x = 92.23 um. The port then drove 92 um of wire, and the register tree's delay cells, which stand back beside the
pin, got the clock after the same distance back. Both the trunk and the register tree paid for it, so the
alignment of the top's registers with the tiles' carried the whole delay into the top's latency. The nearest
legal site lies 10.9 um from the pin, on the first row above the halo, and the stage now searches every row's
span in x and y. Its log names the place::

    clock root at 0.11 117.18, 10.9 um from the clk pin

That alone (run V1) left the top at 492.5 ps in sign-off, still 0.6 ps over the listed figure. Two smaller
differences from release 1.2 remain: release 1.2.1's tile has 235.9 ps of own insertion against release 1.0's
225.5 ps, and the top's registers lagged the tiles' by about 16 ps once routed. The stage aims the top's registers
20 ps after the tiles' because run H2's trunk was that much slower once routed than on placement wires. With the
root beside the pin the routed trunk no longer is:

============================================== ============== ============== ==============
tile pins at SS, mean of early and late         stage estimate routed         difference
============================================== ============== ============== ==============
run V1, eight pins                              238.6 ps       241.3 ps       +2.7 ps
run V2, eight pins                              238.6 ps       234.8 ps       -3.8 ps
============================================== ============== ============== ==============

Run V2 drops the allowance. Its stage stopped 2.0 ps from the tiles' estimate with five delay cells (V1 used
six), and the routed top's registers arrive with the tiles' registers.

Sign-off of run C3
------------------

From run C3's summary and reports::

    fpi_tile             SIGNOFF PASS, signed off
    fpi_top              SIGNOFF PASS, signed off
    scan-shift-fpi_tile  pass
    scan-shift-fpi_top   pass
    reset-x-fpi_tile     pass
    reset-x-fpi_top      pass
    flat-timing          pass
    targets              pass
    bench-assert         pass
    handback-proof       pass
    signoff: signed off

    PASS  clocks       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    setup/func/SS 0.017402 ns (at least 0), rst_n to u_reset.hold[1]$_SDFFE_PP0P_/D
    SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  top mean clock latency at SS 471.3 ps, sign-off's figure (at most the listed 491.9 ps)
    PASS  SS func setup_wns 11.6 ps
    PASS  FF func hold_wns 12.1 ps
    PASS  SS block skew 42.2 ps (at most 100)
    PASS  FF block skew 42.8 ps (at most 100)

The same latency check, run on run C2's databases and reports, failed::

    FAIL  top mean clock latency at SS 526.2 ps, sign-off's figure (at most the listed 491.9 ps)

========================================== ============== ============== ============== ==============
figure                                     top, C2        top, V1        top, V2        top, C3
========================================== ============== ============== ============== ==============
setup WNS at SS, sign-off                  +7.4 ps        +15.9 ps                      +17.4 ps
hold WNS at FF, sign-off                   +14.1 ps       +14.0 ps                      +14.3 ps
setup and hold, flow's extraction          +6.3, +14.6    +6.4, +14.3    +13.6, +14.4   +13.6, +14.4
flat setup, flat hold                      +16.3, +4.1                   +11.6, +12.1   +11.6, +12.1
skew over the top's registers              51.5 ps        37.7 ps                       42.4 ps
block skew, flat, SS and FF                73.7, 80.0 ps                 42.2, 42.8 ps  42.2, 42.8 ps
mean clock latency at SS, sign-off         526.2 ps       492.5 ps                      471.3 ps
mean clock latency at FF, sign-off         330.2 ps       309.9 ps                      296.1 ps
power on the virus window, TT              157.17 mW                                    157.07 mW
static drop, worst rail                    1.104%                                       1.104%
placed cells                               67,453                                       66,037
SLVT share                                 10.2%                                        7.9%
mutants caught                             27 of 30                                     27 of 30
========================================== ============== ============== ============== ==============

V1's sign-off figures come from ``signoff run --only slack,clocks`` in a trial folder, not a sign-off. V2's
database is C3's: the flow is the same, and C3 reproduced V2's flow and flat figures exactly. The tile's figures
are C2's (setup +56.0 ps, hold +11.6 ps, skew 28.2 ps, latency 235.9 ps, 9.13 mW, 0.310%). The top's timing,
power and drop are estimates through the SRAMs' typical-only views.

The flat setup margin fell from +16.3 ps to +11.6 ps. Its worst path is now the budget path from ``rst_n`` to
``u_reset.hold[1]``, which the top's sign-off also names first. Flat hold rose from +4.1 ps to +12.1 ps, and the
block skew fell to 42.8 ps, because the top's registers no longer arrive after the tiles'. The worst flat hold
path is now inside tile 4 (``u_fetch.row_address[2]`` to ``u_descent.far_row[0]``), where C2's was
``s_load_tdata[160]`` into the load unit.

The top reset bench
-------------------

The same commit range tightens the ``result_reset`` run's check of cycle a+1 (commit ``1760c24``). The run passes
on the RTL, and in every trial the port carried the held result whole. A control run, which shows the check
tdata 0, tuser 0 and tlast 1 in cycle a+1, fails it::

    ERROR cycle 1702 (1701750): in cycle a+1 the result port carries tdata 0000...0000 tuser 00000 tlast 1,
      neither the discarded result nor 0
    BENCH FAIL result_reset: 4 errors

The same control with the check of release 1.2.1 ended in ``BENCH PASS``. ``make bench-assert`` now runs the
control and passes only when it fails by that message, which it did in run C3.

Release runs, hand-off and IR maps
----------------------------------

In run C3's clone, ``signoff run --release`` gave SIGNOFF PASS at ``fpi_tile`` (28 checks) and ``fpi_top`` (30
checks). ``make handoff`` wrote 18 views a level into ``build/handoff/``, and ``make handoff-check`` timed each
folder alone::

    PASS  fpi_top func FF: 1347 port paths in sign-off, 1347 from the hand-off, largest difference 0.001 ps
    PASS  fpi_top shift FF: 1347 port paths in sign-off, 1347 from the hand-off, largest difference 0.007 ps
    handoff_check: all 8 runs within 1 ps of sign-off at every port path

The IR maps of both rails of the top, drawn by ``scripts/ir_map.py`` from run C3's ``ir`` folder against the
top's limit of 1.6% (11.2 mV), give a worst drop of 6.89 mV on VDD and 7.73 mV on VSS, as in run C2.

.. image:: ir_top_vdd_release_1_2_2.png

.. image:: ir_top_vss_release_1_2_2.png

CI (``bash .ci/run`` with no ``HOME``) in a fresh clone of commit ``25c4c60``: 19 of 19 steps passed in 672 s.

Not checked
-----------

The 1.1 GHz grade reads the same clock-tree stage, but it was not laid out again with the mended stage. Its
targets step now holds its latency (496.2 ps in run T5) to the same 491.9 ps, so it fails until the grade is laid
out again. The reset registers' place in the tree against the
port registers was not traced further.

Pictures
--------

.. image:: fpi_top_release_1_2_2.png
