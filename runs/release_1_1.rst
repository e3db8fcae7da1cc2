Release 1.1 sign-off
====================

This record holds two builds of release 1.1. The first, runs J1 and J2 of commit ``c0fd932``, met every target
of the specification but missed the job's aims for the top's own power and clock latency. The second, runs L1
and L2, adds the power changes of ``runs/top_power_latency.rst`` and is at the end of this record, with the
commit that is release 1.1.

Run J1 is one ``make signoff`` of commit ``dad3184`` from a fresh clone with an empty build folder and the lock
beside it, at ``-j 15``. It built both levels from the RTL to GDS, ran the sign-off command on each with
``--record`` and ran the project's own scripts, in 111 minutes:

.. code-block:: text

   SIGNOFF PASS fpi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     scan-shift-fpi_tile  pass      reset-x-fpi_tile  pass      flat-timing  pass
     scan-shift-fpi_top   pass      reset-x-fpi_top   pass      targets      pass      bench-assert  pass
   signoff: signed off

The lock check passed at both levels. The tile's GDS has the checksum of release 1.0's flow rebuilt in run H0
(``4f76f988...``), so its layout is unchanged, and its figures are release 1.0's. The top was built by the
flow of ``runs/top_place_repair.rst`` and ``runs/top_clock_tree.rst``: the router's noise cures off, the clock
tree designed from the floorplan and the chains re-ordered by clock branch.

.. image:: top_release11.png

.. image:: top_clock_release11.png

The second picture is drawn by ``make clock-picture``: the trunk in red, the delay cells in violet, the SRAM taps
in orange and the register tree's buffers as blue points, over the tiles (grey), banks (blue) and feature macros
(green).

Aims of the job against release 1.0
-----------------------------------

Release 1.0's figures are those of run G2 (``runs/signoff_closure.rst``) and of its layout rebuilt in run H0;
release 1.1's are those of run J1. The power split of release 1.0 is the one that the job was set against; that
of release 1.1 is the sign-off's own (``clock_power_mw``, ``combinational_power_mw``, ``sequential_power_mw``).

============================================== =================== =================== ========== ==========
figure                                         release 1.0         release 1.1         aim        met
============================================== =================== =================== ========== ==========
top's placed cells, fill and taps aside        109,405             62,409              80,000     yes
hold cells of the top                          13,791              2,806               5,000      yes
mean clock latency at the top's registers, SS  571.8 ps            496.5 ps            400 ps     no
skew across the block, flat, SS and FF         85.6, 53.6 ps       44.3, 46.3 ps       100 ps     yes
skew within each tile, flat, SS                19.6 ps             19.6 ps             80 ps      yes
top's own power, virus window, TT              21.1 mW             18.24 mW            18.0 mW    no
  clock                                        3.65 mW             3.99 mW
  combinational                                11.74 mW            8.17 mW
  sequential                                   5.69 mW             6.08 mW
top setup at SS                                +16.6 ps            +32.1 ps            +16.6 ps   yes
top hold at FF                                 +7.1 ps             +9.0 ps             +7.1 ps    yes
flat setup at SS, flat hold at FF              +12.2, +6.8 ps      +27.6, +8.5 ps      no worse   yes
static drop, VDD and VSS                       0.993%, 1.124%      0.993%, 1.116%      1.6%       yes
tile's GDS                                     4f76f988...         4f76f988...         unchanged  yes
============================================== =================== =================== ========== ==========

Other figures of the top: skew over its registers 38.8 ps (74.6), port registers within 14.6 ps of the mean
(26.0), 157.7 mW with the tiles and SRAMs (160.5), clock slew 35.8 ps at TT, SLVT 10.3% of the cells (13.0%),
wire 1,130 mm (1,194). Hold cells by endpoint (``make hold-cells``): 839 on scan inputs, 16 on SRAM inputs, none
on tile pins and 1,951 on other pins, against 10,913, 7, 0 and 2,871.

Two aims are missed:

* The latency, 496.5 ps against 400. The tiles set it: their own insertion is 220 ps at SS, and their pins lie
  about 270 ps of routed trunk from ``clk`` on the west edge. A lead of the top's registers on the tiles' that
  would reach 400 ps failed the flat timing in run H2 (design review D38). The specification's section "Clock
  tree of the top" gives the reasoning. One attempt was a designed trunk, the second a lead of 60 ps, the third
  would be a faster trunk (wider wires on M6 and M7), which was not tried.
* The top's own power, 18.24 mW against 18.0. Combinational power fell by 3.6 mW with the cells, but the clock
  group rose by 0.34 mW and the sequential one by 0.39 mW. The cause of the rise was not found in this session:
  the split of release 1.0 was not taken on the same grouping from its own run, so part of the difference may
  be the grouping, and the SLVT clock buffers and the 6 delay cells at the tree's root are the suspects.

Excerpts
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the 480 points
   PASS  drc          3 of 3 items passed
           note: the deck ran on 249 of the die's 1242 windows; --seed draws others
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1139 of 49054 compare points rest on 20000 random cycles

   flat timing:  SS func setup_wns 27.6 ps, FF func hold_wns 8.5 ps
                 SS block skew 44.3 ps, FF block skew 46.3 ps (at most 100)
   targets:      fpi_top SLVT share 10.3% of 62409 cells (at most 28%)

The IR maps of both rails of the top from this run are ``ir_top_vdd_release11.png`` and
``ir_top_vss_release11.png``, drawn as in ``ir_final.rst``. The worst cells drop 6.95 mV on VDD and 7.81 mV on VSS
against the top's 11.2 mV.

.. image:: ir_top_vdd_release11.png

.. image:: ir_top_vss_release11.png

Not checked
-----------

DRC is sampled on 249 of the top's 1,242 windows, and LVS traces metal only, as the sign-off command does for
ASAP7. The SRAMs have typical views only, so their paths, power and drop are estimates.

Run J2 and the release runs
---------------------------

Run J2 is the same ``make signoff`` of commit ``c0fd932`` (dad3184 with records and documents added) in another
fresh clone. It gave the same verdicts, wrote the same figures to ``runs/signoff.csv`` and the same tile GDS
(``4f76f988...``), in 48 minutes at ``-j 15``. In its clone:

.. code-block:: text

   signoff run --release signoff/fpi_tile.toml   SIGNOFF PASS fpi_tile: 28 passed
   signoff run --release signoff/fpi_top.toml    SIGNOFF PASS fpi_top: 30 passed
   make handoff                                  fpi_tile complete, fpi_top complete, 19 files each
   make handoff-check                            all 8 runs within 1 ps of sign-off at every port path

Commit ``c0fd932`` was release 1.1 until run L2. It still builds as it is, with the figures above.

Run L1: the power flow, electrical check failed
-----------------------------------------------

Run L1 is one ``make signoff`` of commit ``ff6db56`` (the flow of run K3) from a fresh clone with an empty build
folder and the lock beside it, at ``-j 15``, in 54 minutes. The tile passed as before (27 checks, GDS
``4f76f988...``) and every own script passed, but the top failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 122 pins over; worst _059571_/A3 0.4836 ns (at most 0.32), _059571_/A2 0.4836 ns (at most 0.32)
           fail slew/shift/SS: 122 pins over; worst _059571_/A3 0.4836 ns (at most 0.32), _059571_/A2 0.4836 ns (at most 0.32)
   SIGNOFF FAIL fpi_top (not signed off): 28 passed; failed: electrical

The net is the output of ``u_pool.g_entry[6].u_entry.best[78]``, a flop that the global-route stage had given
back to SDFHx1. The recovery checked slack alone, and runs K2 and K3 had not run the electrical check. Its other
figures were K3's: setup +21.3 ps at SS, hold +13.6 ps at FF, flat +15.6 and +12.1 ps, own power 17.92 mW,
latency 488.4 ps. Commit ``ecc1f66`` repairs slews and loads after the recovery.

Run L2: release 1.1
-------------------

Run L2 is one ``make signoff`` of commit ``ecc1f66`` (``ff6db56`` with slews and loads repaired after the
recovery) from a fresh clone with an empty build folder and the lock beside it, at ``-j 15``, in 63 minutes:

.. code-block:: text

   SIGNOFF PASS fpi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     scan-shift-fpi_tile  pass      reset-x-fpi_tile  pass      flat-timing  pass
     scan-shift-fpi_top   pass      reset-x-fpi_top   pass      targets      pass      bench-assert  pass
   signoff: signed off

   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.99257 % (at most 1.6), 6.95 mV at u_tile2
           drop/VSS 1.1157 % (at most 1.6), 7.81 mV at u_tile7
   flat timing:  SS func setup_wns 14.9 ps, FF func hold_wns 12.1 ps
                 SS block skew 43.7 ps, FF block skew 37.9 ps (at most 100)
   targets:      fpi_top SLVT share 10.0% of 63096 cells (at most 28%)

The global-route stage gave back 1,656 of 2,519 flops, and the repair after it found 108 slew violations and
inserted 329 buffers. The tile's GDS is release 1.0's (``4f76f988...``). Release 1.1 is commit ``ecc1f66``.

.. image:: top_release11_l2.png

.. image:: top_clock_release11_l2.png

============================================== =================== =================== ========== ==========
figure                                         release 1.0 (G2)    release 1.1 (L2)    aim        met
============================================== =================== =================== ========== ==========
top's placed cells, fill and taps aside        109,405             63,096              80,000     yes
hold cells of the top                          13,791              3,146               5,000      yes
mean clock latency at the top's registers, SS  571.8 ps            487.5 ps            400 ps     no
skew across the block, flat, SS and FF         85.6, 53.6 ps       43.7, 37.9 ps       100 ps     yes
skew within each tile, flat, SS                19.6 ps             19.6 ps             80 ps      yes
top's own power, virus window, TT              21.1 mW             17.93 mW            18.0 mW    yes
  clock                                        3.65 mW             3.80 mW
  combinational                                11.74 mW            8.15 mW
  sequential                                   5.69 mW             5.97 mW
top setup at SS                                +16.6 ps            +20.8 ps            +16.6 ps   yes
top hold at FF                                 +7.1 ps             +13.4 ps            +7.1 ps    yes
flat setup at SS, flat hold at FF              +12.2, +6.8 ps      +14.9, +12.1 ps     no worse   yes
static drop, VDD and VSS                       0.993%, 1.124%      0.993%, 1.116%      1.6%       yes
tile's GDS                                     4f76f988...         4f76f988...         unchanged  yes
============================================== =================== =================== ========== ==========

Other figures of the top: skew over its registers 37.0 ps, port registers within 13.3 ps of the mean, 157.3 mW
with the tiles and SRAMs, clock slew 51.3 ps, wire 1,116 mm. Hold cells by endpoint (``make hold-cells``):
1,122 on scan inputs, 29 on SRAM inputs, none on tile pins and 1,995 on other pins. Against run J1 the top gave
11.3 ps of setup for 0.31 mW and 340 more hold cells.

The IR maps of both rails of the top from this run, drawn as in ``ir_final.rst``:

.. image:: ir_top_vdd_release11_l2.png

.. image:: ir_top_vss_release11_l2.png

In run L2's clone:

.. code-block:: text

   signoff run --release signoff/fpi_tile.toml   SIGNOFF PASS fpi_tile: 28 passed
   signoff run --release signoff/fpi_top.toml    SIGNOFF PASS fpi_top: 30 passed
   make handoff                                  fpi_tile complete, fpi_top complete, 19 files each
   make handoff-check                            all 8 runs within 1 ps of sign-off at every port path

``.ci/run`` in a fresh clone of ``ecc1f66`` with an empty HOME passed all 16 steps in 751 s. The latency aim stays
missed after three attempts (``top_power_latency.rst``).
