========================
Agadir-FPI release notes
========================

Release 1.2.2
=============

Release 1.2.2 is commit ``c85bd65``. It keeps release 1.2.1's RTL and tile (the same GDS) and lays out the top
again with a mended clock-tree stage. Run C3, a clean ``make signoff`` of that commit with ``--record``, gave
SIGNOFF PASS at ``fpi_tile`` (28 checks) and ``fpi_top`` (29 checks), and every script of the project's own passed
(``runs/release_1_2_2.rst``). The top's setup WNS is +17.4 ps at SS and its hold WNS +14.3 ps at FF, and flat
timing leaves +11.6 ps and +12.1 ps, all estimates through the SRAMs' typical-only views.
In run C3's clone, ``signoff run --release`` passed at both levels (28 and 30 checks), ``make handoff`` wrote
both levels' views, and ``make handoff-check`` found every port path of all 8 runs within 0.007 ps of sign-off.
CI of commit ``25c4c60`` passed 19 of 19 steps in 672 s.

* Clock root. The root buffer of the top's tree stands on the legal site nearest the ``clk`` pin, 10.9 um from
  it. Release 1.2.1's stage took the root's row by its height alone, and the row segment that it chose, cut
  around bank 0's halo, started 92 um east of the pin.
* Alignment. The delay stage aims the top's registers at the tiles' estimated arrival itself. The 20 ps that it
  added for the trunk's routed wires made the routed top's registers lag the tiles' by about 16 ps.
* Latency. The top's mean clock latency at SS is 471.3 ps (526.2 ps in release 1.2.1), and the targets script
  holds it to the 491.9 ps with which the missed aim of 400 ps is listed. The block's skew fell from 80.0 ps to
  42.8 ps at FF.
* Reset bench. In cycle a+1 of a reset the ``result_reset`` run accepts only the held result with
  ``m_result_tlast`` high or 0 on data, user and last, and ``make bench-assert`` runs a control that the check
  must fail.

The interface document, section "Top ports", now states that in cycle a+1 of a reset the result port can also
carry a result that was not offered in cycle a. The RTL is unchanged, so the rates are release 1.2.1's.


Release 1.2.1
=============

Release 1.2.1 is commit ``ed15bd9``. It is release 1.2's RTL, whose ECO 1 changes are now part of the RTL and
the model, with four mends, laid out anew at both levels at 1.0 GHz. Run C2, a clean ``make signoff`` of that
commit with ``--record``, gave SIGNOFF PASS at ``fpi_tile`` (28 checks) and ``fpi_top`` (29 checks), and every
script of the project's own passed (``runs/release_1_2_1.rst``). The tile's setup WNS is +56.0 ps at SS and its
hold WNS +11.6 ps at FF. The top's are +7.4 ps and +14.1 ps, and flat timing leaves +16.3 ps and +4.1 ps, all
estimates through the SRAMs' typical-only views. Run C1 of commit ``5bc1387`` failed the top's ``routing`` check
alone on 13 end-of-line faults, which the tile abstract of ``ed15bd9`` removes. In run C2's clone,
``signoff run --release`` passed at both levels, ``make handoff`` wrote both levels' views, and ``make
handoff-check`` found every port path of all 8 runs within 0.001 ps of sign-off. CI of commit ``bb3b3cf`` passed
19 of 19 steps in 622 s.

* Load writes through a reset. The load bus keeps its beats moving through a reset, and the load unit decodes no
  beat while the top's logic is in reset. A reset therefore drops only the beat taken in its cycle a (the
  interface document, section "Reset"), and every earlier beat is written, also in the middle of a packet.
* Bounded waits. The tile's hand-back transmitter offers its finished contexts in round-robin order, from the
  first after the one that it handed back last. The pool chooses the tile of a dispatch as before and the entry
  with a round-robin of that tile's own, so dispatches to other tiles cannot hold one entry back while later
  entries for the same tile pass it.
* Assertions. Every assertion of the RTL is disabled while its level's logic is in reset and while ``scan_en`` is
  high, so scan shift cannot fire one.
* Grant spacing. The tile's assertion ``grant_spacing`` checks the top's hand-back grants in every simulation of
  the tile's RTL that runs the assertions. It is armed by the tile's first reset.

The specification gives the mends in its sections "Reset and load path", "Behaviour left open by the
interface", "Pool and links", "Result path" and "ECO 1: back-to-back hand-backs". The rates of release 1.2.1
stand beside release 1.2's below.

.. list-table::
   :header-rows: 1

   * - stream, 8 contexts
     - release 1.2 (run M3)
     - release 1.2.1 (run C2)
   * - sustained workload, cycles a result
     - 4.141
     - 4.180
   * - 64-point coarse set
     - 4.7266
     - 4.8125
   * - raster order, sustained set
     - 5.4209
     - 5.501
   * - hand-back spacing, tile bench, cycles a record
     - 4.0
     - 4.0


Release 1.2
===========

Release 1.2 is ECO 1 of both levels on release 1.1's routed layouts, signed off in run M3 of commit ``420c2e6``.
ECO 1 lets a tile hand back its finished records back to back, one every 4 cycles where release 1.1 needed 7,
which the specification's section "ECO 1: back-to-back hand-backs" describes. Its RTL, bench and model changes
are patches in ``eco/eco1/`` that ``make eco-tree`` applies to a copy of the tree, and ``make eco-tile eco-top``
edits release 1.1's routed databases (``flow/eco1.tcl``, ``flow/eco1_repair.tcl``, ``runs/eco1.rst``). Release
1.1's RTL, benches, cases, constraints, flow and configurations are unchanged. At commit ``420c2e6``, ``make
signoff`` rebuilds release 1.1 and then both ECOs. Release 1.2.1 lays the patched RTL out anew, so ECO 1's stages
and its RTL and model patches no longer run in the build, and they run only at commit ``420c2e6``. Up to
commit ``aa06b33``, the commits after ``420c2e6`` changed only records, pictures, the README and the hand-off
script (commit ``aacfbc6``).

.. figure:: ../runs/top_eco1.png
   :width: 100%

   Routed top of release 1.2, ECO 1 on release 1.1's layout, run M3 (``runs/eco1.rst``)

Sign-off
--------

Run M3, one ``make signoff`` of commit ``420c2e6`` from a fresh clone with an empty build folder and the lock
beside it, at ``-j 15``, in 116 minutes, rebuilt release 1.1 and both ECOs (their frozen lists matched the
committed ones). It gave SIGNOFF PASS at all four configurations, with every own script of both releases passing
(``runs/eco1.rst``):

.. code-block:: text

   SIGNOFF PASS fpi_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   fpi_tile, fpi_top: SIGNOFF PASS, signed off (release 1.1 rebuilt)
   eco-frozen, scan-shift-eco1, reset-x-eco1, flat-timing-eco1, targets-eco1, bench-assert-eco1: pass
   signoff: signed off

In the same clone, ``signoff run signoff/NAME.toml --release`` then gave SIGNOFF PASS at both ECO levels, with the
``record`` check among the passed ones:

.. code-block:: text

   SIGNOFF PASS fpi_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff-eco1`` was run in the same clone, fast-forwarded to commit ``aacfbc6``, whose only change to a file
that the build reads is the hand-off script's choice of the sign-off run's DEF. It wrote 18 views and checksums for
each level into ``build/handoff_eco1/`` under the design's level names (229 MB for the tile, 1.2 GB for the top).
``make handoff-check-eco1`` timed each folder alone and found every port path within 0.001 ps of sign-off at SS and
FF in both modes (822 of the tile, 1,342 to 1,346 of the top). All 8 runs passed, in 7 minutes with the hand-off.

Rates
-----

.. list-table::
   :header-rows: 1

   * - stream, 8 contexts
     - specification
     - release 1.1, RTL (run L2)
     - release 1.2 (run M3)
     - model, 1.1 and 1.2
   * - sustained workload
     - at most 5.0 cycles a result
     - 4.61
     - 4.141
     - 4.21 and 4.03
   * - 64-point coarse set
     - at most 5.0 (ECO 1's target)
     - 7.13 (release 1.1 RTL in the ECO's bench, working build)
     - 4.7266
     - 6.19 and 4.38
   * - raster order, sustained set
     - recorded
     - not measured
     - 5.4209
     - 5.62 and 4.98
   * - hand-back spacing, tile bench
     - at most 4.0 (ECO 1's target)
     - 6
     - 4.0
     -

Against release 1.1
-------------------

Both columns come from clean runs (M3 and L2). The figures are the sign-off command's unless they are named flat.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (L2)
     - release 1.2 (M3)
     - cause of a loss
   * - tile setup at SS, hold at FF
     - +45.2 ps, +11.5 ps
     - +45.2 ps, +10.4 ps
     - hold: same port path and cells, 1.1 ps, not traced
   * - top setup at SS, hold at FF
     - +20.8 ps, +13.4 ps
     - +38.1 ps, +13.5 ps
     - none
   * - flat setup at SS, hold at FF
     - +14.9 ps, +12.1 ps
     - +26.0 ps, +12.1 ps
     - none
   * - skew over the top's registers, and across the block, flat, at SS and FF
     - 37.0 ps, and 43.7 ps, 37.9 ps
     - 51.3 ps, and 54.0 ps, 51.6 ps
     - the ECO's full reroute and resizing load the frozen tree's leaves (limit 100 ps)
   * - mean clock latency at the top's registers, SS
     - 487.5 ps
     - 491.9 ps
     - as above
   * - clock slew at TT (limit 60 ps)
     - 51.3 ps
     - 41.2 ps
     - none
   * - port registers from the mean
     - 13.3 ps
     - 16.0 ps
     - within 50 ps
   * - power on the virus run, TT
     - top 157.3 mW, own cells 17.93 mW
     - top 157.7 mW, own cells 18.30 mW
     - the ECO's repairs: 505 flops left sized up, 4,223 cells resized, 2,440 added
   * - static drop VSS, top
     - 1.116%
     - 1.116%
     -
   * - SLVT share, tile and top
     - 4.5%, 10.0%
     - 4.5%, 11.4%
     - the ECO's repairs (limit 28%)
   * - placed cells, top
     - 63,096
     - 65,003
     - 2,440 added, 533 removed

Open items
----------

Nothing of ECO 1's targets or checks is open. The IR maps of both rails of the ECO'd top are in ``runs/eco1.rst``
(6.95 mV on VDD, 7.81 mV on VSS, as in release 1.1).

Weaknesses
----------

* The frozen check of release 1.2 bounds nothing, because its exception lists were written from the ECO's own
  result. ``flow/eco_frozen.py`` compared the start DEF with the ECO's final DEF and listed every start cell that
  was removed or moved and every flop that was added (at the top 533 removed, 2,435 moved and 33 flops added). The
  check could therefore fail only when a rebuild differed from the committed run, never for how far the ECO moved
  from release 1.1's layout. Its keep list leaves out routing, although the ECO routed about 44,900 nets again and
  resized 4,223 cells.
* The ECO at the top routes every signal net anew, and its repairs resize 4,223 cells and add 2,440 (run M3's
  frozen figures). The top's wires and much of its sizing are new, so its timing is not release 1.1's plus the
  edit. 505 flops stay sized up from release 1.1's SDFHx1. With the other resized and added cells they raise the
  top's own power by 0.37 mW, to 18.30 mW against the 18.0 mW aim that release 1.1 met (a job aim, not a limit).
* The ``eco1`` stage's detailed route leaves about 56 faults that the ``eco`` stage mends. The repair stage uses
  the router's own repair of a routed layout, because the project's repair with an incremental route did not close
  (runs R1 and R2). The clock-slew target of 57 ps at TT in the repair stage leaves 3 ps for the timers'
  difference, measured on one pin.
* The edit ends copied cones on nets of the database whose simulated signature matches. A second simulation on
  other values then sends every sink that still differs back to the register outputs, and the sign-off command's
  ``equiv`` check is the proof. 35 of 125 changed sinks needed that in run P5.
* The top's ``handbacks`` run does not reliably reach a follow-up granted with only one entry waiting for the
  tile. A mutant that keeps ``follow_outstanding`` through reset cannot be seen by any run, because the next grant
  clears it.
* The raster stream's coordinates are the project's choice, on the sustained workload's ground plane.

Targets of ECO 1
----------------

These commands are those of commit ``420c2e6``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco-tree``
     - the copy of the tree with ECO 1's patches applied, in ``build/eco1/tree``
   * - ``make eco-tile``, ``make eco-top``
     - ECO 1 of each level on release 1.1's routed database, to GDS and views (``build/impl/LEVEL_eco1/``)
   * - ``make eco-frozen``, ``make eco-frozen-update``, ``make eco-pictures``
     - compare or copy the frozen check's exceptions into ``signoff/``, and draw where the ECO's cells landed
   * - ``make eco-scan-shift``, ``eco-reset-x``, ``eco-flat-timing``, ``eco-targets``, ``eco-bench-assert``
     - the project's own scripts on the ECO'd levels and the patched RTL
   * - ``make handoff-eco1``, ``make handoff-check-eco1``
     - release 1.2's hand-off from the ECO'd levels under the design's level names, and its check

Continuous integration
----------------------

CI runs ``bash .ci/run``, which installs its packages and runs ``make test``. At release 1.2 its 19 steps (16
before ECO 1) ran in three lanes side by side on the machine's 15 cores. In a fresh clone of commit ``420c2e6``
with an empty HOME all 19 passed in 9.8 minutes (588 s), beside run M3's release 1.1 build on the same machine.
The top's mutants (534 s) set that time.


Release 1.1
===========

Release 1.1 is signed off, commit ``ecc1f66``. One ``make signoff`` of that commit from a fresh clone with an
empty build folder and the lock beside it (run L2, 63 minutes) built both levels from the RTL to GDS and gave
SIGNOFF PASS at ``fpi_tile`` (27 checks) and at ``fpi_top`` (29 checks), and every script of the project's own
passed (``runs/release_1_1.rst``).

Release 1.1 keeps release 1.0's tile (same GDS checksum) and rebuilds the top. The router's noise cures, which
buffered every net into or over a tile, are off (``runs/top_place_repair.rst``). The clock tree is designed from
the floorplan, with a matched trunk to the tiles' pins, a balanced register tree aligned with the tiles, timed
SRAM taps and the scan chains re-ordered by clock branch (``runs/top_clock_tree.rst``, the specification's section
"Clock tree of the top"). Its clock tree uses the kit's smallest delay cells and BUFx6f SRAM taps, and the
global-route stage gives back flops that repair sized up where 45 ps of setup stays
(``runs/top_power_latency.rst``).

The commands below are those of commit ``ecc1f66``.

Sign-off
--------

Run L2 of commit ``ecc1f66``, built from a clean checkout and an empty build folder with the lock beside it, gave
these verdicts (``runs/release_1_1.rst``):

.. code-block:: text

   SIGNOFF PASS fpi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signed off

In the same clone, ``signoff run signoff/NAME.toml --release`` then gave SIGNOFF PASS at both levels, with the
``record`` check among the passed ones:

.. code-block:: text

   SIGNOFF PASS fpi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote 19 files for each level into ``build/handoff/`` (229 MB for the tile and 1.1 GB for the
top, of which the top's GDS is 209,584,100 bytes and its database 345,322,644). ``make handoff-check`` timed each
folder alone and found every port path within 0.001 ps of sign-off at SS and FF in both modes (822 of the tile,
1,342 to 1,346 of the top). All 8 runs passed, in 13 minutes with the hand-off. Run L2 took 63 minutes at ``-j
15``, and the two ``--release`` runs took 48 minutes together.

Targets and results of releases 1.0 and 1.1
-------------------------------------------

Each figure of release 1.1 comes from run L2 (``runs/release_1_1.rst``) and each of release 1.0 from run G2 of
commit ``bdaad7d`` (``runs/signoff_closure.rst``). Each run was a ``make signoff`` in a fresh clone with an empty
build folder, which built both levels from RTL to GDS, ran the sign-off command on each with ``--record`` and ran
the project's own scripts.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0 (run G2)
     - release 1.1 (run L2)
     - check
   * - setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - tile +45.2 ps, top +16.6 ps, +12.2 ps flat
     - tile +45.2 ps, top +20.8 ps, +14.9 ps flat
     - sign-off, ``make flat-timing``
   * - hold at SS and FF, 8 ps uncertainty
     - no violation
     - tile +11.5 ps, top +7.1 ps at FF, +6.8 ps flat
     - tile +11.5 ps, top +13.4 ps at FF, +12.1 ps flat
     - as above
   * - modes func and shift on port ``clk``
     - both timed
     - both pass at both levels
     - both pass at both levels
     - as above
   * - SLVT share of cells at each level
     - at most 28%
     - tile 4.5%, top 13.0%
     - tile 4.5%, top 10.0%
     - ``make targets``
   * - tile outline
     - 1.5:1 at 58% starting utilization
     - 98.82 x 65.88 um at 57.7%
     - unchanged
     - ``make targets``
   * - channels between tiles
     - at most 12 um
     - 10.76 to 10.91 um
     - unchanged
     - ``make targets``
   * - skew within a tile
     - at most 80 ps
     - 18.1 ps, and 19.6 ps at SS flat
     - 18.1 ps, and 19.6 ps at SS flat
     - sign-off, ``make flat-timing``
   * - skew across the block
     - at most 100 ps
     - 85.6 ps at SS, 53.6 ps at FF
     - 43.7 ps at SS, 37.9 ps at FF
     - ``make flat-timing``
   * - skew over the top's registers
     - within the block's 100 ps
     - 74.6 ps
     - 37.0 ps
     - sign-off
   * - mean clock latency at the top's registers, SS
     - none (job aim 400 ps)
     - 571.8 ps
     - 487.5 ps
     - sign-off
   * - top port budgets
     - load 500, query 400, result 450 ps
     - met, with port registers within 26.0 ps of the mean (30 allowed)
     - met, within 13.3 ps
     - ``constraints/``, sign-off
   * - static IR drop
     - 0.8% in the tile and 1.6% in the top at the power-virus power
     - tile 0.300% and 0.317%, top 0.993% and 1.124% (VDD, VSS)
     - tile unchanged, top 0.993% and 1.116%
     - sign-off
   * - power on the virus run, TT
     - none
     - tile 9.23 mW, top 160.5 mW with tiles and SRAMs, 21.1 mW its own cells
     - tile 9.23 mW, top 157.3 mW, 17.93 mW its own cells (job aim 18.0, met)
     - sign-off
   * - sustained rate with 8 contexts
     - at most 5 cycles a result
     - 4.61
     - 4.61
     - top bench ``test=workload`` in sign-off
   * - placed cells, fill and taps aside
     - about 236,000
     - 302,125 (8 x 24,090 and 109,405 of the top)
     - 255,816 (8 x 24,090 and 63,096 of the top, job aim 80,000)
     - sign-off
   * - hold cells of the top
     - none (job aim 5,000)
     - 13,791, of which 10,913 on scan inputs
     - 3,146, of which 1,122 on scan inputs
     - ``make hold-cells`` on runs H0 and L2

``make hold-cells LEVEL=... HOLD_STAGE=...`` lists a stage's hold cells by the endpoint that they pad, and ``make
clock-picture`` draws the top's clock structure over its floorplan.

Closed at release 1.1
---------------------

* the specification, interface, integration notes and design review (``doc/``)
* the reference model, its cases and rate estimate (``model/``, ``tests/cases/``,
  ``runs/model_rate_estimate.rst``)
* the RTL of both levels, frozen at commit ``38edcee``, with 100% line and branch coverage and the mutant bars met
  by both testbenches (a later RTL change needs a reason from a report, a review or a failing test)
* both levels from RTL to GDS, signed off by the clean run L2 at commit ``ecc1f66``, with every own script passing
* the cause of the top's placement buffers, the router's noise cures, found and turned off
  (``runs/top_place_repair.rst``)
* the top's clock tree designed from the floorplan, reviewed before it was built (design review rows C1 to C7),
  and the chains re-ordered by clock branch (``runs/top_clock_tree.rst``)
* the top's own power, 17.93 mW against the job's aim of 18.0, from its causes: the clock's delay cells and SRAM
  buffers and the flops that repair had sized up (``runs/top_power_latency.rst``, runs K0 to K3 and L2)
* the power-virus load and the drop of both levels on it (``runs/virus_load.rst``, ``runs/ir_final.rst``,
  ``runs/release_1_1.rst``)

Open at release 1.1
-------------------

One aim of release 1.1 was missed by run L2 after the three attempts that the job asks for. The mean clock latency
at the top's registers is 487.5 ps at SS against the aim of 400 ps (571.8 ps in release 1.0). The tiles set it,
with their own 220 ps of insertion and about 270 ps of routed trunk from ``clk`` on the west edge, which the pin
plan fixes, to their pins. The attempts were the designed trunk (runs H2 and H3), a 60 ps lead of the top's
registers that failed the flat timing (run H2, design review D38), and a trunk without its feed repeater on wires
of twice the width (run K1), which was slower once routed because the trunk's time is in its buffers
(``runs/top_power_latency.rst``). A register tree in LVT was not tried.

Weaknesses, not misses of a target
----------------------------------

* In release 1.1, hand-back grants to one tile are 7 cycles apart, so a 64-point coarse set runs near 6.2 cycles
  a result and a raster query order near 7.4 in the model (design review D15, ``runs/model_rate_estimate.rst``).
  ECO 1 is the change for this.
* The flops given back after global route keep 45 ps of setup on the global routes, a margin taken from two runs
  (K2 at 30 ps ended at +15.3 ps at sign-off, K3 at 45 ps at +21.3 ps), not from a proof (design review D40).
  Release 1.1's top setup, +20.8 ps, is 11.3 ps under run J1's for 0.31 mW.
* The top's own power meets its aim by 0.07 mW, while a change in the clock tree alone moved the sequential power
  by 0.48 mW through the flops that repair sizes (run K1), so a later flow change can cross 18.0 mW again.
* The clock-tree stage aligns the top's registers with the tiles' on placement wires and allows 20 ps for the
  trunk's routed wires, a figure taken from run H2. A floorplan change needs that allowance measured again.
* The SRAMs have typical timing views only, so their paths, the top's power and its drop are estimates, with a
  10% derate on the macros' timing.
* DRC is sampled on 249 of the top's 1,242 windows and 36 of the tile's 70, and LVS traces metal to the cells'
  pins without device extraction, as the sign-off command does for ASAP7.
* The sign-off bench cannot reach inside the design, so each tile's fetch share and live contexts in the top's
  virus run are checked by a monitor that ``make bench-assert`` runs, not by the sign-off command.
* Three changes at the cause of the top's remaining long nets (the feature store's load bus, the pool's dispatch
  read, the link registers' places) were proposed and not tried, since the RTL is frozen.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit ``ecc1f66`` with an empty HOME passed all 16 steps in 12.5 minutes (751 s),
beside the release runs and the hand-off on the same machine. The top's mutants (683 s) set that time.

First candidate, commit c0fd932
-------------------------------

Commit ``c0fd932`` (runs J1 and J2) was named release 1.1 until run L2. It has the same tile and every target of
the specification, and missed the job's power aim (18.24 mW). In run J2's clone, ``signoff run signoff/NAME.toml
--release`` gave SIGNOFF PASS at both levels (28 and 30 checks), ``make handoff`` wrote 19 files for each level
(229 MB for the tile, 1.1 GB for the top), and ``make handoff-check`` found every port path within 0.001 ps of
sign-off at SS and FF in both modes.

Run J1 took 111 minutes at ``-j 15``: 31 to build both levels, 12 for the tile's sign-off, 65 for the top's and 4
for the own scripts. Run J2 took 48 minutes at ``-j 15``, the top's ``--release`` run 31 minutes, and the
hand-off with its check about 35 minutes. ``.ci/run`` in a fresh clone of commit ``8e0bd3f`` with an empty HOME
passed all 16 steps in 9.9 minutes (592 s).


Release 1.0
===========

Release 1.0 is commit ``bdaad7d``, the commit of run G2, built from a clean checkout and an empty build folder
(``runs/signoff_closure.rst``):

.. code-block:: text

   SIGNOFF PASS fpi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: signed off

Its figures against the targets stand beside release 1.1's in the table of section `Targets and results of
releases 1.0 and 1.1`_. The context count stays at 8. Ten contexts would come nearest the planned tile size, but
the specification scales the rate target to 4.0 cycles for them, which is the blend's floor
(``runs/synth_first.rst``).

``make signoff`` took 106 minutes, and ``make handoff`` then 16 minutes in the same clone. ``make handoff-check``
timed each folder alone and found every port path within 0.001 ps of run G2 at SS and FF in both modes (822 of the
tile, 1,341 to 1,346 of the top). The hand-off folder of each level, which is built and never committed:

.. list-table::
   :header-rows: 1

   * - file
     - ``fpi_tile``, bytes
     - ``fpi_top``, bytes
   * - ``LEVEL.odb``
     - 66,642,121
     - 367,944,116
   * - ``LEVEL.gds``
     - 37,132,466
     - 230,510,538
   * - ``LEVEL.lef``
     - 566,106
     - 8,082,596
   * - ``LEVEL.v``
     - 3,130,284
     - 12,532,565
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1,143,023, 1,135,160, 1,138,391
     - 1,728,738, 1,740,358, 1,765,042
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 40,779,423 each
     - 216,159,740 each
   * - ``LEVEL_func_SS.sdc``, ``_TT``, ``_FF``
     - 2,616, 2,616, 2,633
     - 3,385, 3,371, 3,366
   * - ``LEVEL_shift_SS.sdc``, ``_TT``, ``_FF``
     - 1,600, 1,600, 1,617
     - 1,917, 1,918, 1,909
   * - ``LEVEL_virus_activity.tcl``
     - 6,426,803
     - 22,064,391
   * - ``LEVEL_virus_window.txt``
     - 96
     - 100
   * - ``SHA256SUMS``
     - 1,520
     - 1,502

The pending list was empty, so each level was also run with ``signoff run signoff/NAME.toml --release`` in the
same clone. Both gave SIGNOFF PASS, with the ``record`` check among the passed ones, which holds every main figure
within 2% of run G2's in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fpi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 15 minutes at ``-j 8`` and the top's 63 minutes at ``-j 12``.

Known weaknesses at release were the rate on a 64-point coarse set and on a raster query order, the top's hold
buffers and clock latency, and the typical-only SRAM models.

Around release 1.0, all 16 steps of ``make test`` passed in 19.5 minutes in a fresh clone of
commit ``e385008`` and in 15.8 minutes at ``ba4b88b``, under other load, and in 11.3 minutes at ``f3b5a04``, the
commit that records release 1.0's release runs.
