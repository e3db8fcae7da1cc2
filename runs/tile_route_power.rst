Power and drop of the routed tile
================================

The tile's power comes from the tile bench's virus run (``+test=virus``, 7,067 cycles at 1 ns, with
the bank read in 95% of them). Its static drop is fed only where the top's M7 straps land on the
tile's M6 pins, 10 um apart for each rail, which gives 120 points a rail
(``signoff/fpi_tile_feeds.toml``, written by ``make feeds``). Both were run with::

   signoff run signoff/fpi_tile.toml --only power,ir -D build=FOLDER

Virus run on the final netlist
------------------------------

The first run, on the layout of run 3 in ``tile_route_first.rst``, could not measure power::

   ERROR power        0 of 1 items passed, 117 s
           error run: the workload test=virus fails on the final netlist: BENCH FAIL cycle 261 test
           virus: case virus record 0 tag 0000 differs

``--only gatesim`` then passed all twelve runs on the synthesized netlist and failed all twelve on the
final one, from every start, at the same cycles. Given the placed DEF and the tree stage's DEF in
place of the final one, the check failed alike, so the fault came in before routing. The equivalence
checker proved the flow's own netlist of the final layout equal to the RTL, but refused the netlist
that sign-off writes from the DEF, because ``scan_out[0]`` has two drivers there: the port's
assignment and the instance ``_36530_`` (BUFx2_ASAP7_75t_R).

Synthesis ties the RTL's scan outputs low with one TIELO and a BUFx2 on each output. Stitching moves
each port to its chain's last flop and removes only a tie cell that drives the port itself, so the
eight buffers and the tie cell stay behind on nets that keep the names ``scan_out[0]`` to
``scan_out[7]``. The flow's netlist writer renames those nets, but a netlist written from the DEF
joins them to the ports. Each chain's last flop then shares its output net with a buffer that drives
0, and that net also feeds logic wherever the flop is a functional register (``u_fetch.row[19]`` on
``scan_out[2]``, for example).

The tree stage now removes every cell that drives nothing before it builds the tree (nine cells).
With that, the virus run passes on the final netlist and both checks pass::

   PASS  power        3 of 3 items passed, 252 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 393 s
           note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 120
           points of power.sources

Results
-------

=============================  ============
figure                         value
=============================  ============
power at TT (mW)               8.76
of which clock (mW)            1.70
of which sequential (mW)       4.48
of which leakage (mW)          0.016
annotated pins                 100% of 102,116
VDD drop                       0.275% (1.92 mV)
VSS drop                       0.287% (2.01 mV)
=============================  ============

The specification's 3% at 1.25 times the virus power is 2.4% at that power itself, of which the tile
takes 0.8%. Both rails stay at about a third of that share. The worst point of each rail is the clock
buffer ``clkbuf_leaf_4__05547_`` at (55.8, 62.4) um, inside the M6 band near the bank pins, where
the tile's M6 carries only its base straps.

Open
----

Power is at the typical corner, which is sign-off's default. The drop was not rerun with the landing
points that the top's own grid gives, and no hot-spot straps were tried, since the drop is far below
the share. No IR map was drawn.
