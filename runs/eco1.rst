ECO 1 layouts
=============

ECO 1 changes the hand-back link as the specification's section "ECO 1: back-to-back hand-backs" describes, as a
functional ECO on release 1.1's routed databases. Each level's ECO is the stage ``eco1`` (``flow/eco1.tcl``) on
that level's ``final`` database of release 1.1, followed by the level's own ``eco``, ``antenna``, ``fill`` and
``final`` stages. The edit comes from ``flow/eco_patch.py``, which reads the netlist written from the routed
database and the netlist that synthesis makes of the patched RTL. It simulates both with the same random values
on every register output, port and macro output (4,096 patterns), takes every register, clock-gate and macro
input and output port whose function differs as a changed sink, and copies each changed sink's cone from the new
netlist down to nets whose signature the database already has. Cones end on a net of the database only where
the signature is neither constant nor nearly so, because a rare function such as a wide equality looks constant
on random values. The sign-off command's ``equiv`` and ``rtl`` checks then prove the result.

The stage removes the gates that drive nothing after the edit, adds each new register as a scan flop before a
flop of its own module in that flop's chain, places each new gate at the centre of the cells that it drives,
legalizes the new cells around the locked old ones, and repairs on placement wires before routing. At the top it
then routes every signal net anew, keeping the clock nets, and repairs on the global routes before the detailed
route, as the top's own global-route stage does.

Runs
----

Runs T1 and T2 are of the tile, P1 to P4 of the top, all on release 1.1's databases of run L2's flow, rebuilt on
this machine with the same checksums. Figures are those of the flow's own extraction unless a run names sign-off.

======= ================================================= ========== ============ ==================================
run     change                                            gates      setup, SS    outcome
======= ================================================= ========== ============ ==================================
T1      first RTL patch, tile with a FOLLOW state and     740        -252 ps      detailed route left 9,852
        ``hb_first`` flag, cones placed at the centre                              violations after 14 rounds
        of their pins
T2      tile changes ``request_seen`` alone               1          +27.6 ps     clean, 10 nets routed again, 45 s
P1      top with a forced dispatch in the pool's          1,176      not routed   204 cells legalized over 12 rows
        arbiter, incremental route                                                 away, 61,510 router violations
                                                                                   in the first pass; stopped
P2      dispatch forced by closing the other tiles,       468        -2,427 ps    route left 8,113 violations, and
        normal exchange rule of release 1.1                                        the copied cones ran 150 um
P3      gates placed beside the cells that they drive,    478        -227.5 ps    routed clean, but the ``eco``
        repair before the route, every net routed anew                             stage's repair left 9 router
                                                                                   faults and ``final`` stopped on
                                                                                   12 shorts
P4      void follow-up returned from a register, off the  461        +41.1 ps     routed clean in 18 minutes,
        grant path; repair on the global routes                                    hold +14.3 ps at FF, but
                                                                                   ``equiv`` found 61 registers
                                                                                   that differ
P5      each edit checked by a second simulation, and     770        -12.5 ps     the stage's route left 14,049
        the added flops named as synthesis names them                              violations near bank 6; the ECO
                                                                                   stage routed their 3,103 nets
                                                                                   clean, and its repair ended at
                                                                                   -12.5 ps on two pool entries
P6      P5 with 35 ps of setup margin on the global       770        not routed   8,674 cells resized, overflow
        routes and the faults routed again in the stage                            3,896; 10,487 violations left
                                                                                   after two more rounds; stopped
P7      P5 and a repair stage on its routed layout, with  770        +9.5 ps      75 new or resized cells, 1,116
        the router's setting that lets sizing go on                                nets routed again, no fault,
                                                                                   hold +14.3 ps at FF
======= ================================================= ========== ============ ==================================

T1 made the tile's ``hb_data`` register take beat 0 in the new state as well, so all 64 of its bits changed
function and their cones, with the context table's record multiplexer, were copied. The cells landed in the
crowded hand-back corner, and the incremental route did not close. The design change that followed (design
review E7) leaves the tile's outputs as in release 1.1 and changes one register.

P1 and P2 showed two causes at the top. The copied cones were placed at the centre of all their pins, so a gate
between a receiver near a tile and the link control in the spine's centre sat halfway, and both of its nets ran
far: the worst path of P2 held a chain of FAx1 cells with 20 to 30 fF each. And the spine's centre, at 72%
utilization, had no room for the edit's wires around the routed ones, so an incremental route did not close. P3
placed each gate beside what it drives, repaired before routing, and routed every signal net anew from a fresh
global route, which closed with no violation. Its extracted setup was -227.5 ps, through a void follow-up's
spare return that read the grant of the same cycle, and the ``eco`` stage's repair left 9 faults in the centre.
P4 takes the void return off the grant path (a void follow-up never meets a grant to its own tile, which an
assertion checks) and repairs on the global routes before the detailed route, which then needs no repair.

.. code-block:: text

   P4, build/impl/fpi_top_eco1/eco1/eco1.txt
   changed sinks 92, gates copied 461, registers added 33
   gates removed as dead 223
   new or resized cells 1485, moved cells 0, removed cells 223, nets routed again 69659
   edit routed in 1088 s
   after the edit SS 41.09 34.03 FF 192.42 14.27
   P4, build/impl/fpi_top_eco1/eco/eco.txt
   no endpoint under the targets of 0 ps (setup) and 8 ps (hold)

P4's partial sign-off showed the edit wrong in two ways. The ``equiv`` check paired none of the 33 added flops,
because the stage named them without the suffix that synthesis gives a register's instance
(``g_link[0].u_handback.follow_check`` against ``...follow_check$_SDFF_PP0_``), so every register that reads
them differed. And the gate-level virus run of the ``power`` check stopped with 64 queries in flight and no
transfer for 8,000 cycles, which no name explains: some cones had ended on nets of the database whose signature
matched on the 4,096 random values but whose function differs. ``flow/eco_patch.py`` therefore builds the patched
database in memory, simulates it against the new netlist on fresh random values, and copies the cone of every sink
that still differs down to the register outputs alone, until none differs:

.. code-block:: text

   P5, make build/impl/fpi_top_eco1/eco1/patch.tcl
   20615 sinks, 125 changed, 33 registers added, 0 removed
   round 1: 0 cones copied down to the leaves, 470 gates, 28 sinks still differ
   round 2: 35 cones copied down to the leaves, 770 gates, 0 sinks still differ

P5's edit is larger than P4's, and the stage's own detailed route no longer closed: the router rested with
14,049 violations, most over bank 6 beside the spine's centre. The level's ECO stage found the faults' 3,103 nets,
took their wires off and routed them again, which closed with no violation but cost the setup that the global
route repair had bought (+27.3 ps after the stage, -13.1 ps after the reroute). Its repair then ended at -12.5 ps
on ``u_pool.g_entry[20].u_entry.coords[13]`` and one more endpoint of the same path, TNS -21.6 ps. P6 gave the
global-route repair 35 ps of margin to pay for that loss, but the repair resized 8,674 cells, left an overflow of
3,896 gcell tracks, and the detailed route closed neither in one call nor in two more on the faults' nets, since
the router rests once a call has not closed. P6 was stopped and the stage reverted to P5's, which run M2 builds
and signs off.

The ECO stage's repair on P5 had stopped with the message that further sizing gained less than it cost in area.
P7 adds a stage after it (``flow/eco1_repair.tcl``) that repairs on the routed layout again with the router's
setting that weighs area less (``tools/eco1_repair.tcl``), 10 ps of setup margin and 10 ps of hold margin, and
fails if its route leaves a fault. It sized 9 cells and added 66, and routed their 1,116 nets clean:

.. code-block:: text

   P7, build/impl/fpi_top_eco1/repair/repair.txt
   before SS -12.49 33.77 FF 182.64 14.33
   new or resized cells 75, moved cells 1, removed cells 0, nets routed again 1116
   after SS 9.45 33.74 FF 183.69 14.34

P7 is commit 7437255. Run M2 builds commit ec322ee, which has no repair stage, so its top ECO is P5's layout.

The global-route repair of P4 resized 7,189 cells of the top for its 20 ps margin, and the legalizer moved 2,296 of
them, so the ECO touches far more of the top's placement than its 461 gates. Those cells are listed under the
frozen check's exceptions with the 404 removed cells and the 33 added flops (``signoff/fpi_top_eco1_frozen.toml``).
The tile's list is empty.

Where the cells landed
----------------------

Added cells are red, resized orange, moved blue and removed black (``make eco-pictures``). At the tile the one
added gate stands beside the hand-back transmitter. At the top the edit's gates lie around the link control and
the pool in the spine's centre, and the global-route repair's buffers and sizes spread over the whole spine.

.. image:: tile_eco1_cells.png

.. image:: top_eco1_cells.png

.. image:: top_eco1.png

Run M2, the clean build of commit ec322ee
-----------------------------------------

Run M2 is one ``make signoff`` of commit ``ec322ee`` from a fresh clone with an empty build folder and the lock
beside it, at ``-j 15``, with ``--record``. It rebuilt release 1.1 and gave SIGNOFF PASS at ``fpi_tile`` and
``fpi_top`` with every own script of release 1.1 passing, built both ECOs, whose frozen lists matched the
committed ones (the ECOs repeat to the cell), and gave SIGNOFF PASS at ``fpi_tile_eco1``:

.. code-block:: text

   signoff-fpi_tile SIGNOFF PASS, signed off, 8.8 min
   signoff-fpi_top SIGNOFF PASS, signed off, 34.9 min
   eco-frozen passed, 0.2 min
   signoff-fpi_tile_eco1 SIGNOFF PASS, signed off, 6.3 min
   SIGNOFF PASS fpi_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The tile's ECO keeps release 1.1's setup (+45.2 ps at SS) and loses 1.2 ps of hold at FF (+10.4 ps against
+11.5 ps). Both runs' worst hold path is the same port path, ``disp_data[7]`` into ``u_dispatch.beat[7]``, through
the same cells; the cause of the 1.2 ps was not traced. ``handback_spacing_cycles`` is 4.0 (bound 4.0), its
power 9.23 mW and its drop 0.317%, both as in release 1.1. Added 1 cell, removed, resized and moved none, and 11
nets rerouted.

The top's ECO failed sign-off:

.. code-block:: text

   FAIL  equiv        6 of 14338 registers' next states differ from the synthesised netlist:
                      g_link[1].u_handback.follow_check, g_link[1].u_handback.outstanding, ... (tiles 1, 5, 7)
   FAIL  gatesim      0 of 24: fpi_tile_handback_tx.sv:146: Assertion failed ... grant_spacing
   FAIL  parasitics   96 of 72356 loaded nets have no or partial parasitics
   FAIL  electrical   slew/func/SS: 24 pins over; worst u_pool.beat2_data[33]$_DFF_P_/SI 0.4604 ns (at most 0.32)
   ERROR power, ir    the parasitics do not fit the layout (net g_link\[2\].u_handback.follow_check$_SDFF_PP0_
                      not found)
   FAIL  rtl          the same 6 registers
   PASS  slack        36 of 36

Against release 1.1 (run L2) the top's ECO in M2 has setup +9.9 ps at SS (+20.8 ps), which the full reroute
cost, and is read with 96 nets lacking parasitics, hold +13.4 ps at FF (+13.4 ps), skew over its registers
60.0 ps (37.0 ps) and mean latency 499.2 ps (487.5 ps), because the ECO stage routed some clock nets again among
its faults' nets. The frozen check counts 3,510 cells added, 648 removed, 4,351 resized, 2,553 moved and 53,537
nets rerouted; 65,958 cells are placed (63,096). The bench's rates: 4.141 cycles a result on the sustained
workload (goal 5.0), 4.7266 on the 64-point set (goal 5.0), 5.4209 on the raster order.

Three causes were found, and one was not:

* The stage created the added flops under names with plain brackets (``g_link[0].u_handback.follow_check...``),
  where the database holds every name read from a netlist with its brackets escaped (``g_link\[0\]...``). The DEF,
  netlist and parasitics written from the database then read ``g_link[0]`` as a bus bit, which explains the
  power and drop checks' error and, by the count of the nets that touch the 33 flops, the 96 nets without
  parasitics. The fix escapes the brackets (``flow/eco1.tcl``).
* The tile's new assertion ``grant_spacing`` fired in every gate-level run of the top, where the tiles are
  simulated as RTL and the top's ``hb_accept`` registers start from random values: its ``disable iff`` on the
  tile's reset cannot tell a random 0 before the first reset from the end of one. The assertion is removed from
  the RTL patch; the tile bench's ``spacing`` run checks the same rule at the pins.
* The slew misses are on scan-input nets that the full reroute lengthened; the repair stage of run P7 runs no
  ``repair_design``, so they stay open.
* The 6 registers that differ in ``equiv`` and ``rtl``: the project's own simulation of the routed netlist against
  the patched RTL's synthesized netlist, at 4,096 and at 65,536 random values, finds no sink that differs. The
  bracket names are the likely cause, since only the flops added under such names and the registers that read
  them differ, but that is not shown.

The working build after M2
--------------------------

The two fixes of commit ``f366300`` (escaped bracket names, assertion dropped) and the repair stage of run P7 were
built in the working build, not in a clean run, and the failed checks were run on it with the sign-off command
(``--only``, so not a verdict):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   FAIL  equiv        6 of 14338 registers' next states differ: g_link[1].u_handback.follow_check,
                      g_link[1].u_handback.outstanding, ... (tiles 1, 5, 7)
   FAIL  rtl          the same 6 registers
   FAIL  electrical   slews on rerouted scan-input nets

So the names caused the parasitics and power errors and the assertion the gate-level failures, but not the
``equiv`` difference, which stays open with its cause unknown: the project's own simulation finds the routed
netlist equal to the patched RTL's netlist at every sink on 65,536 random values, while the equivalence check
finds the next states of those 6 registers different. Both registers read ``taken`` and ``grant`` of their tile.
The ``ir`` check had not ended when this was written, and DRC and LVS were not run on this layout.

Next steps: find the 6 registers' difference with the equivalence check's counterexample or a directed
simulation of tiles 1, 5 and 7, add ``repair_design`` to the repair stage for the scan-input slews, then one clean
``make signoff`` of the result, the two ``--release`` runs, ``make handoff-eco1`` and ``make handoff-check-eco1``.

A cause of the 6 registers was then found. In the routed netlist the cone of ``g_link[1].u_handback.follow_check``
reads 50 register outputs where the patched RTL's netlist reads 74: one of its cones ended on a net of the
database whose signature matched on every random value tried but which leaves out a rare condition of the
hand-back take's arbitration. ``flow/eco_patch.py`` now ends a cone on a database net only when both nets also read
the same register outputs. With that check the edit copies 477 gates and its second simulation finds no sink that
differs in the first round (it needed a second round and 770 gates before). The layout of this edit had not been
built and checked when this record was written.

Runs P8 and R1 to R3: the edit of commit 903a885 and the repair stage
---------------------------------------------------------------------

These runs are of the working build, not of a clean run. P8 is the ECO stages on the edit of commit ``903a885``
(equal leaf support for every cut): 477 gates copied, 223 dead gates removed, 33 flops added. The ``eco1``
stage's detailed route ran 21 rounds in 1,651 s and left 56 violations, where P5's stopped after 8 rounds with
14,049; after it the flow read +33.2 ps of setup at SS and +14.4 ps of hold at FF. The ``eco`` stage then routed
the 63 nets with faults, found -7.8 ps of hold at FF, repaired it with 99 cells and routed clean, ending at
+26.0 ps at SS and +14.4 ps at FF, with 17 pins over the slew limit on extracted wires. Those pins are on long
nets (43 to 129 um) of small drivers: inverters and buffers that earlier repairs had added, such as an INVx3
driving five loads over 66 um.

R1 to R3 are the repair stage on P8's ``eco`` database:

======= ================================================= ================ =====================================
run     repair stage                                      cells            outcome
======= ================================================= ================ =====================================
R1      commit f1f2e78: the project's repair of slew,     50 new or        the incremental route drew 2,292
        setup and hold, then an incremental route of      resized          nets around the congestion over the
        the changed nets                                                   SRAMs; one detailed route left 52
                                                                           faults after 756 s, and the stage
                                                                           stopped
R2      commit e79bc39: each repair only where its side   40               1,090 nets routed again; the router
        misses, up to four detailed routes                                 judged the layout not to close after
                                                                           the second call and left 4,064
                                                                           faults
R2b     R2 with the router's own mending of markers       40               3,310 faults after four calls, in
        after each call (a scratch run, not committed)                     the scratch build
R3      commit 7c1f79d: the router's own repair of a      24 added, 16     0 faults, 0 pins over the slew
        routed layout, which repairs, routes and          resized          limit, +26.7 ps at SS, +14.4 ps
        extracts each round and takes back a round                         at FF, in under a minute
        that does not gain (``tools/eco1_repair.tcl``)
======= ================================================= ================ =====================================

On R3's layout, the checks of the sign-off command that had failed in run M2 and the frozen, power, drop and clock
checks were run with ``--only`` (not a verdict), with the tile's ECO as its macro:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed

With the support check of commit 903a885 the 6 registers of run M2 no longer differ, and after the router's repair
no pin is over the slew limit. The clock check, which ended later, failed on one pin:

.. code-block:: text

   FAIL  clocks       slew/func/TT 62.812 ps (at most 60), u_pool.g_entry[12].u_entry.best[28]$_SDFF_PP1_/CLK;
                      1 of 14338 pins over

Release 1.1's worst clock pin at TT is the same one, at 51.3 ps (run M2's ``fpi_top``). Its leaf buffer, a
BUFx6f, drives three flops, this one 42 um away; the leaf's wire is 118 um against release 1.1's 121 um, but the
``eco1`` stage's repair on the global routes had sized the flop up from SDFHx1 to SDFHx2, one of 506 flops that
it sized up, and the larger clock pin slowed the leaf. Release 1.1's global-route stage had left these flops at
SDFHx1 on purpose, for power (``runs/top_power_latency.rst``).

Run R4, commit ``420c2e6``: the repair stage opens the typical corner beside SS and FF, reads the clock pins over
a target of 57 ps at TT (3 ps under the limit, for the difference between the flow's timer and sign-off's, 63.2
against 62.8 ps on that pin), puts each flop that is sized up on such a leaf back to SDFHx1 of its flavour, holds
it there, and then runs the routed repair, which routes its nets again. One flop went back; the repair added 24
cells, resized 16 and left no router fault, no slew miss and no clock pin over the target, at +26.0 ps at SS and
+14.4 ps at FF in the flow. Sign-off on that layout (``--only``, not a verdict):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed     setup +38.1 ps at SS, hold +13.5 ps at FF
   PASS  clocks       10 of 10 items passed     clock slew 41.2 ps at TT on the same pin

The frozen list did not change. In the working build the ECO's own scripts then passed: scan shift, the
four-state reset run, flat timing (setup +26.0 ps at SS, hold +12.1 ps at FF, no unconstrained endpoint) and the
targets. The other 505 flops that the ECO sized up stay so; they cost power, which the ``power`` check judges.

Run M3: release 1.2
-------------------

Run M3 is one ``make signoff`` of commit ``420c2e6`` from a fresh clone with an empty build folder and the lock
beside it, at ``-j 15``, with ``--record``, in 116 minutes. Its ECO'd top's DEF has the same checksum as run R4's
in the working build (``009aaa26...``).

.. code-block:: text

   signoff-fpi_tile SIGNOFF PASS, signed off, 4.6 min
   signoff-fpi_top SIGNOFF PASS, signed off
   build-fpi_top_eco1 passed, 32.7 min
   eco-frozen passed, 0.2 min
   signoff-fpi_tile_eco1 SIGNOFF PASS, signed off, 4.4 min
   signoff-fpi_top_eco1 SIGNOFF PASS, signed off, 25.2 min
   SIGNOFF PASS fpi_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   scan-shift-eco1, reset-x-eco1, flat-timing-eco1, targets-eco1, bench-assert-eco1: pass
   flat timing: SS func setup_wns 26.0 ps, FF func hold_wns 12.1 ps; block skew 54.0 ps (SS), 51.6 ps (FF)
   targets:     fpi_top SLVT share 11.4% of 65003 cells, fpi_tile 4.5% of 24091 (at most 28%)

Figures of the ECO'd top against release 1.1 (run L2, same figures in M3's ``fpi_top``): setup +38.1 ps at SS
(+20.8), hold +13.5 ps at FF (+13.4), skew over its registers 51.3 ps (37.0), mean latency 491.9 ps (487.5),
clock slew 41.2 ps at TT (51.3), port registers within 16.0 ps of the mean (13.3), power 157.70 mW (157.35), its
own cells 18.30 mW (17.93: clock 3.84, combinational 8.38, sequential 6.07), drop 1.116% on the worse rail
(1.116%), 65,003 placed cells (63,096). The frozen check counted 2,440 cells added, 533 removed, 4,223 resized,
2,435 moved (each listed under ``except``) and 44,900 nets rerouted. Skew and latency grew because the full
reroute and the repairs load the frozen tree's leaves differently; both stay inside their limits. The tile's ECO
is run M2's: 1 cell added, 11 nets rerouted, setup +45.2 ps, hold +10.4 ps at FF (+11.5; the same port path and
cells, traced below), 9.23 mW, drop 0.317%. The worst setup paths through ECO 1's own logic at sign-off were not
recorded in run M3; the 1.1 GHz grade's record names them for that grade (``runs/grade_1100.rst``).

In the same clone ``signoff run --release signoff/fpi_tile_eco1.toml`` gave
``SIGNOFF PASS fpi_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults`` in 4 minutes,
and ``signoff run --release signoff/fpi_top_eco1.toml`` gave
``SIGNOFF PASS fpi_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults`` in 28 minutes.

``make handoff-eco1`` first stopped: the hand-off script took the checksum of the DEF that the sign-off run read by
the level's name, and an ECO's run reads release 1.1's layout of the same name too, for its frozen check. Commit
``aacfbc6`` finds it by the build folder; the clone was fast-forwarded to it (no file that the layouts or the
sign-off read changed), and then:

.. code-block:: text

   handoff: fpi_tile complete, 18 views in build/handoff_eco1/fpi_tile
   handoff: fpi_top complete, 18 views in build/handoff_eco1/fpi_top
   PASS  fpi_top func SS: 1342 port paths in sign-off, 1342 from the hand-off, largest difference 0.001 ps
   handoff_check: all 8 runs within 1 ps of sign-off at every port path

.. image:: tile_eco1.png

The IR maps of both rails of the ECO'd top from run M3, drawn by ``scripts/ir_map.py`` from its ``ir`` folder as
in ``ir_final.rst`` (the top's limit of 1.6%, 11.2 mV): the worst cells drop 6.95 mV on VDD and 7.81 mV on VSS,
at the same places and by the same amounts as release 1.1's in run L2, since the drop is set by the tiles.

.. image:: ir_top_vdd_eco1.png

.. image:: ir_top_vss_eco1.png


Hold loss of the tile's ECO
---------------------------

Run N1, a rebuild of releases 1.1 and 1.2 from commit ``9757373`` in a fresh clone (``runs/grade_1100.rst``),
reproduces both figures. Sign-off's timing group on release 1.1's tile (``signoff run -j 2 signoff/fpi_tile.toml
--only timing``) gives +11.545 ps of hold at FF and on release 1.2's tile +10.368 ps, both on ``disp_data[7]`` into
``u_dispatch.beat[7]``. The path itself is the same in both: the port driver (19.190 ps), the hold buffer
``hold2530`` (21.823 ps), the wire to the D pin (0.032 ps) and the capture clock at ``u_dispatch.beat[7]``
(131.018 ps through ``clkbuf_leaf_17``, ``23`` and ``35``), none of them on a net that the ECO rerouted or whose
extraction changed. The loss comes from the port budget's reference register, the register nearest the mean
clock arrival, midway between early and late. In release 1.1's run that was
``u_contexts.g_context[5].u_context.depth[3]``, 1.03 fs from the mean of 123.7134 ps, with
``g_lane[0].u_lane.g_square[2].u_squarer.cross_product[9]`` second at 1.65 fs. The ECO rerouted ``net1126``,
which runs beside ``clknet_leaf_19_clk``, the clock net that feeds ``depth[3]`` through ``clkbuf_leaf_27`` and
context 5's clock gate. Their coupling fell from 32.3 to 3.9 aF in sign-off's extraction, the net's capacitance
from 4.3032 to 4.2908 fF, and the midway arrival at ``depth[3]`` by 4.8 fs. ``cross_product[9]`` then became the
nearest register (1.22 fs) and the reference pin of every port budget at FF. The two registers agree in their
midway arrival to within 0.6 fs but not in their early arrival (113.841 against 112.664 ps), because their early
and late arrivals lie 19.7 and 22.1 ps apart. A minimum input delay starts at the reference register's early
arrival, so ``disp_data[7]`` arrives 1.177 ps earlier and its hold slack falls by exactly that. At SS both runs keep
the same reference register (``g_lane[1].u_lane.offset[15]``) and the same hold slack (+21.344 ps). The two runs'
hold reports of the path, their register lists with clock arrivals, the reference pins in the constraints as
sign-off read them, both DEFs and both of sign-off's SPEFs were compared, and the mean and the nearest register
were recomputed in one timer session for each run. A femtosecond change of one register's clock can thus move a
port's hold budget by the spread between early and late arrivals of two registers, about 1 ps here.

