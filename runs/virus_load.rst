Power-virus load
================

The power-virus runs give the activity from which the sign-off computes power and static drop. The
specification asks for at least 2,000 cycles in which every tile fetches each cycle with all contexts live, the
query coordinates toggle in every lane, and the weight unit stays busy. Until now the top's ``virus`` run only
checked that 64 queries were in flight, and the tile's run printed its fetch share without a bound. Both runs
now measure the load over their window and fail below the bounds of the specification's section "Power-virus
runs".

Cause
-----

The old top case placed two lattice shells of 128 points on either side of the x split in each y-z quadrant, so
that each query searched both subtrees of its quadrant, 31 rows each, in full. The tiles fetched in about 95% of
their cycles, but a query cost 62 fetches, and eight tiles that fetch once a cycle finish one only every 7.8
cycles. The weight unit, which can take a query every 4 cycles, was busy in 47% of the window.

Fix
---

The new case (``model/generate_cases.py``, ``case_virus``) places a pair of overlapping shells of 64 points in
each octant, centred one step apart on every axis (``0x3FF`` and ``0x400``, or ``0xBFF`` and ``0xC00``). A query
at either centre lies more than 1,000 from every split plane of the upper tree, so it searches only its octant's
subtree, and it searches all 31 rows of it with no pop dropped. A query therefore costs 31 fetches in one tile,
against the 32 that eight tiles fetch in the 4 cycles of one blend. Each octant belongs to its own tile. The 768
queries follow octant o with octant 7 - o on the other centre of its pair, so that all 36 coordinate bits toggle
on the query bus, and each tile's queries alternate between the two centres of its pair, so that bits 10 to 0 of
every coordinate toggle in its lanes. A subtree of 32 rows is not possible, because every interior row has two
children, and 33 rows would make the tiles the limit and idle the weight unit instead.

The model's rate estimate was run on the case before the RTL (``python3 model/rate_estimate.py --csv
runs/model_rate_estimate.csv``): one visit and 31 fetches a query, 4.25 cycles a result in steady state, the
decision ports busy in 86% of cycles and 6.6 contexts live. The RTL does better than the model on this stream
(``runs/model_rate_estimate.rst``).

The top's window now opens at the first result that leaves once 88 queries are in flight, enough to fill the
pool and every context, and closes when the last query is taken. The old window, from the first to the last cycle
with 64 queries in flight, included the fill, in which no result leaves yet. The tile's window runs from the first
to the last cycle in which every context holds a record.

Measurement
-----------

A testbench may not look inside the design: the sign-off's ``design`` check failed a trial probe of
``dut.bank_read`` and ``dut.u_tile0`` from the top bench with ``bench/inside: 2 places where the bench reaches
inside the design``. The top bench therefore measures at its ports only: the window's length, the weight unit's
busy share from the results that leave (each one frame of 4 cycles, with results never held back), the queries
in flight and the toggles of the query coordinates. The tile bench sees the bank port and the links, so it
measures the fetch share and the live contexts itself.

The fetch share and live contexts of the tiles inside the top come from a monitor beside the same bench,
``tb/top/fpi_top_virus_monitor.sv``, which probes each tile's ``bank_read``, its contexts' ``is_free`` flags and
its lane query register ``row_query``, and the weight unit's intake (``done_valid`` and ``done_ready``). It also
counts the hand-backs granted as exchanges: 170 in the virus run, so the run still makes the exchanges that the
design review's row D11 names it for. The monitor is not part of the sign-off bench. It was run from the
repository root as::

    mkdir -p build/virus_monitor
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir build/virus_monitor --cc --main --exe --prefix Vbench \
      --top-module fpi_top_virus_harness -o bench --x-initial unique --x-assign unique \
      -Itb/top -Irtl/common -Irtl/top -Irtl/tile sim/*.v rtl/common/fpi_pkg.sv rtl/common/fpi_clock_gate.sv \
      rtl/tile/*.sv rtl/top/*.sv tb/top/fpi_tb_*.sv tb/top/fpi_top_tb.sv tb/top/fpi_top_virus_monitor.sv \
      tb/top/fpi_top_virus_harness.sv
    make -C build/virus_monitor -f Vbench.mk -j 4
    build/virus_monitor/bench +test=virus +period_ns=1

The build took 3 to 6 minutes on the shared machine and the run under a second. The monitor ends with
``MONITOR PASS`` or an error.

Before and after
----------------

The old case's figures come from the old bench and window, the new case's from the new bench and window. Each
range runs over the eight tiles.

====================================  ==========  =================  =================
top ``virus`` run                     bound       old case           new case
====================================  ==========  =================  =================
queries                                           512                768
window, cycles                        2,000       3,899              2,708
fetch share, each tile                0.92        0.953 to 0.959     0.942 to 0.951
live contexts of 8, each tile         7.5         7.70 to 7.78       7.66 to 7.68
weight unit busy share                0.95        0.470              0.988
query bits toggled at the port        36          36                 36
lane query bits toggled, each tile                34 of 36           33 of 36
lane toggles a bit a cycle            0.4         0.42 to 0.47       0.51 to 0.58
queries in flight, least in window    64                             74
====================================  ==========  =================  =================

The weight unit's share is the same from its intake and from the result port (0.9882). The old case under the
new window gives 0.955 to 0.958 fetch share, 7.75 to 7.78 live contexts, at least 87 queries in flight and a
weight unit busy in 0.519 of 3,197 cycles.

====================================  ==========  =================
tile ``virus`` run                    bound       figure
====================================  ==========  =================
window, cycles                        2,000       6,813
fetch share                           0.95        0.979
live contexts of 8                    7.5         7.82
fetch share over the whole run                    0.951
====================================  ==========  =================

The tile's case is unchanged. Its records alternate between two subtrees whose shells are centred at ``0x7FF``
and ``0x800`` on every axis, so all 36 query bits toggle in its lanes. Its earlier figure, a fetch in 97.9% of
the cycles with every context taken, is the same load.

Checks seen to fail
-------------------

Each new check was run once on a bad input in a scratch copy of the repository, which was not committed.

============================================  ==============================================================
bad input                                     result
============================================  ==============================================================
old top case                                  ``weight unit busy in 0.5192 of the window, below 0.95``, BENCH
                                              FAIL; the monitor fails on 0.5230
new case cut to 320 queries                   ``full load lasted 909 cycles, fewer than 2000``, BENCH FAIL; the
                                              monitor fails on 7.41 live contexts
new case with one centre a tile and no        ``query coordinate bits ... never toggled inside the window``
toggle of bits 10 to 0                        (3 of 36 toggled), BENCH FAIL; the monitor fails on 0.000
                                              lane toggles
sustained case as the virus case              ``never 88 queries in flight with results leaving``, BENCH FAIL;
                                              the monitor fails with no window
results not ready 2% of cycles                ``11 cycles of result backpressure inside the window``, BENCH FAIL
least in-flight bound at 80                   BENCH FAIL on 74 queries in flight
monitor bounds at 0.96 and 7.7                monitor error on both figures
tile bounds at 0.99, 7.9 and 8,000 cycles     three BENCH FAIL lines, on 0.9793, 7.815 and 6,813 cycles
============================================  ==============================================================

Sign-off runs
-------------

The bench, coverage and mutants of both levels were run with the sign-off command at ``-j 4`` on the tree of
this record's commits, each with its own output folder. The top's ``bench`` printed:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 158 s
   figures: bench_cycles_per_result=4.6124 bench_contexts=8 bench_virus_start_ns=1896.5 bench_virus_end_ns=4603.5
   bench_virus_cycles=2708 bench_virus_weight_busy=0.9882 bench_virus_least_in_flight=74
   bench_virus_query_bits_toggled=36 bench_virus_query_toggles=31.13

=================  ==========================================  ==============================================
check              tile                                        top
=================  ==========================================  ==============================================
``design``         pass, 14 of 14                              pass, 14 of 14
``bench``          pass, 15 of 15, fetch share 0.9793, live    pass, 13 of 13, figures above
                   contexts 7.815
``coverage``       lines 306 of 306, branches 109 of 109       lines 1,192 of 1,192, branches 388 of 388
``mutants``        29 of 30 and 20 of 20                       27 of 30 and 20 of 20
=================  ==========================================  ==============================================

The top's survivors are mutants 6, 26 and 29, the three that ``runs/top_coverage.rst`` explains. The tile's
survivor is mutant 12, which cannot change any output and counts as a survivor whenever its proof does not finish
in time, as ``runs/tile_coverage.rst`` foresees for a loaded machine. ``make bench-assert`` passed all 22 runs
with the RTL's assertions. The ``workload`` figure is unchanged, and the ``backpressure`` run, which also reads
the virus case, still fills the pool and every context.

Power and static drop
---------------------

Power and IR drop were not run on the new activity. Before the change, the power-virus runs gave 151.3 mW and
a static drop of 0.96% on VDD and 1.09% on VSS at the top (run E) and 8.95 mW and 0.307% at the tile (run 5).
``runs/signoff.csv`` holds both powers, and ``runs/top_signoff_first.rst`` and ``runs/tile_signoff_second.rst``
the drops. The figures after follow from the next whole sign-off. The tile's power check
still averages over its whole run, which includes the fill and the drain, because its configuration names no
window. The run prints ``virus_start_ns`` and ``virus_end_ns`` for one.
