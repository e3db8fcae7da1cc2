First whole sign-off of the tile
================================

Two whole runs of ``signoff run signoff/fpi_tile.toml`` were made on the routed tile, each on a build made with
``make route-tile BUILD=FOLDER`` and read with ``-D build=FOLDER``. Run 1 took the flow as it stood at commit
``ad8f458``'s parent, run 2 a rebuild after the tree stage learned to remove the scan outputs' dead tie buffers
(commit ``4ea6c19``). Run 2 was recorded with ``--record`` into ``runs/signoff.csv``.

Run 1: a short on every chain's last flop
-----------------------------------------

Run 1 failed in seven checks, and four of them had one cause::

   FAIL  structure    fail drivers: 8 nets with drivers that can fight: scan_out[0], scan_out[1] ...
   FAIL  equiv        23 of 5529 registers' next states differ from the synthesised netlist: g_lane[1]...
   FAIL  gatesim      12 of 24 items passed
   ERROR power        the workload test=virus fails on the final netlist: ... record 0 tag 0000 differs

Stitching had joined each chain's last flop to its scan output and left the tie cell and port buffer that held
the output low in the RTL, on a net that kept the port's name. The netlist that the sign-off command writes from
the DEF joins that net to the port, so the buffer's constant fought the last flop of each chain, which is a
functional register (one of them a lane's squarer bit). The netlist written by the flow from the database did
not join them, so the flow's own equivalence run had passed. The tree stage now removes such cells, and the
stitching stage removes them where they arise (commit ``ad8f458``), so the placed DEF is clean too.
Run 1 also listed the three reserved bits 255 to 253 of ``bank_row`` as unread inputs. They are allowed in the
configuration with that reason.

Run 2
-----

Every check but one passed::

   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          885 of 5538 registers' next states differ from the RTL: u_contexts.g_context[0].u_context.best0[0] ...
   SIGNOFF FAIL fpi_tile (not signed off): 25 passed; failed: rtl

The registers that differ are every context's best list and 21 of the merge's 28 pairwise comparison registers
(``u_merge.ahead_q``). Synthesis restructures the comparisons that feed those registers, so their next states
cannot be paired with the RTL's one by one. The equivalence checker proves the routed netlist equal to the RTL
with registers unpaired::

   make equivalence LEVEL=fpi_tile BUILD=build/lead2/impl NETLIST_STAGE=final
   Verdict: EQUIVALENT (exit 0)

The merge's comparison registers are therefore listed under ``[[retimed]]``, as the sign-off command provides
for. With that entry ``--only rtl`` on the same build passed, 5 of 5 items, with the best lists compared over
random runs.

==========================================  ==========  ==========
figure                                      run 1       run 2
==========================================  ==========  ==========
setup WNS, SS (ps)                          +34.8       +36.1
hold WNS, FF (ps)                           +6.9        +10.6
clock skew (ps)                             27.7        27.5
power on the virus run, TT (mW)             failed      8.76
IR drop, worst rail (% of 0.7 V)            failed      0.287
DRC violations (stock markers not judged)   0           0 (23,134)
mutants caught, all and control             30 and 20   29 and 20
coverage, lines and branches                100%        100%
==========================================  ==========  ==========

Not run or not judged
---------------------

The ASAP7 DRC deck ran on 36 of the die's 70 windows, and the sign-off command does not judge the 23,134
markers of the ten rules that stock blocks also break. ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted. The IR run fed the tile at the feed points of
``signoff/fpi_tile_feeds.toml`` as they stood in the working tree then. A whole run with the ``[[retimed]]``
entry has not been made yet.

Run 3: signed off
-----------------

Commit ``6fe8b44`` was exported into a clean checkout beside the repository and built there from an empty build
folder with ``make route-tile``, then judged with ``signoff run signoff/fpi_tile.toml -j 4 --record``. The run took
29 minutes on a shared machine and ended::

   PASS  rtl          5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fpi_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================================  ==========
figure                                     run 3
=========================================  ==========
setup WNS, SS (ps)                         +39.5
hold WNS, FF (ps)                          +10.7
clock skew (ps)                            22.9
port registers from the mean arrival (ps)  11.5
clock slew at TT (ps)                      31.8
power on the virus run, TT (mW)            8.81
IR drop, worst rail (% of 0.7 V)           0.330
cells placed, cell area (um2)              23,662, 3,939.7
mutants caught, all and control            29 of 30, 20 of 20
coverage, lines and branches               100%, 100%
=========================================  ==========

The IR run fed the tile where the top's M7 straps land on its M6 pins (``signoff/fpi_tile_feeds.toml`` of that
commit). The figures are in ``runs/signoff.csv``. The notes of run 2 on the DRC windows, the stock markers and the
LVS trace hold for this run too (23,316 stock markers, 36 of 70 windows).
