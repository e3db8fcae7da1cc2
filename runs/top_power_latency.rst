Top power and clock latency attempts
====================================

Release 1.1's first build (run J1, commit ``dad3184``) missed two aims of the job: the top's own cells drew
18.24 mW on the power-virus window against 18.0, and its registers were clocked 496.5 ps after ``clk`` at SS
against 400. This record follows the third attempt at each and what was adopted. Every run here is a build of
the top from its floorplan to GDS in a trial build folder of its own, with the tile's layout of release 1.0
(tile GDS ``4f76f988...``), followed by ``signoff run --only slack,power,clocks`` with its own ``--out``. None of
these partial runs is a sign-off; the adopted flow is signed off whole by a clean run of its commit
(``release_1_1.rst``).

Run K0 is release 1.1's flow (commit ``338add1``) rebuilt on this session's machine. It gave run J1's figures
again: setup +32.1 ps at SS, hold +9.0 ps at FF, latency 496.5 ps, own power 18.236 mW.

Where the top's own power goes
------------------------------

Sign-off's power step writes each instance's power on the virus window at TT (``power/instances.tsv`` in its
run folder). Run K0's, grouped by what the cells do:

=================================================== ======== ===========
cells                                               count    power, mW
=================================================== ======== ===========
scan flops                                          14,305   6.076
logic                                               25,223   5.152
register tree buffers (the tree builder's)          1,137    2.978
buffers and inverters of synthesis and repair       18,726   2.949
clock gates                                         138      0.325
tile trunk and feature-macro chain                  15       0.304
SRAM clock buffers, BUFx12f                         12       0.237
SRAM tap delay cells, BUFx4f                        41       0.127
hold cells                                          2,806    0.070
delay cells at the root, BUFx4f                     6        0.018
=================================================== ======== ===========

Two causes that the flow controls stand out. The 47 delay cells and 12 SRAM buffers of release 1.1's tree, all
toggling every cycle, drew 0.38 mW, the whole of the clock group's rise over release 1.0. And 2,222 of the
14,305 flops were not the smallest RVT scan flop: repair had sized them up (1,262 to SDFHx2, x3 or x4) or set
them to LVT or SLVT (960), and a flop's clock pin power grows with both. Run J1's split against release 1.0's
(sequential 6.08 against 5.69 mW) follows the count of such flops. A run whose only change was in the clock
tree (K1 below) ended with 1,000 more sized-up flops and 0.48 mW more sequential power, so this figure moves
with every repair.

The attempts
------------

Run K1 (latency, third attempt): the tile trunk without its feed repeater, BUFx16f buffers and a rule of twice
the width and spacing on every trunk net, so that the 212 um from the root to the centre would be one wide M6
run. Once routed and extracted at SS, the trunk was slower, not faster: the centre buffer's input slew was
212 ps (93 ps in K0), and the tiles' clock pins were reached at 261.6 to 263.8 ps early arrival against 238.2
to 249.8 ps in K0. The trunk's time is in its buffers, about 25 to 30 ps each at SS, not in its wires, and one
long net costs more than a repeater saves. The clock-tree stage then put the same six delay cells at the root,
and the top's registers ended at 494.3 ps.

Run K2 (power): the delay cells became the kit's HB1xp67 (SLVT), each SRAM's clock buffer a BUFx6f, and the
global-route stage gives back, after its repairs, each flop that is not the smallest RVT scan flop where every
path through its D, SI and QN pins keeps 30 ps of setup at SS on the global routes and its hold slack at FF
(or the stage's 15 ps). It gave back 1,720 of 2,519 flops. Own power fell to 17.908 mW, but setup at SS ended
at +15.3 ps at sign-off, under release 1.0's +16.6, on ``m_result_tready`` to
``u_result_path.u_egress.count[1]``, whose path logic repair had left 13 ps slower.

Run K3 (power): K2 with 45 ps of setup kept at global route. It gave back 1,656 flops:

.. code-block:: text

   flops given back to a smaller or higher-threshold cell: 1656 of 2519
   extracted slack before the timing repair (corner, setup, hold in ps): SS 20.71 27.36 FF 224.31 5.90
   extracted slack after the ECO (corner, setup, hold in ps): SS 20.71 33.67 FF 224.31 14.38
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed

Hold at FF fell to +5.9 ps after detailed routing on the flow's extraction, under the ECO's aim, so the ECO
stage added 536 hold cells, which K0 had not needed.

=============================================== ============ ============ ============ ============
figure, sign-off's partial runs                 K0           K1           K2           K3
=============================================== ============ ============ ============ ============
own cells' power, virus window, TT              18.236 mW    19.310 mW    17.908 mW    17.923 mW
  clock                                         3.99 mW      4.06 mW      3.80 mW      3.80 mW
  sequential                                    6.08 mW      6.56 mW      5.98 mW      6.00 mW
  combinational                                 8.17 mW      8.70 mW      8.13 mW      8.12 mW
flops other than SDFHx1 RVT                     2,222                     1,016        1,080
hold cells                                      2,806                     3,169        3,162
setup at SS                                     +32.1 ps     +34.7 ps     +15.3 ps     +21.3 ps
hold at FF                                      +9.0 ps      +13.1 ps     +13.6 ps     +13.6 ps
mean latency at the top's registers, SS         496.5 ps     494.3 ps     488.4 ps     488.4 ps
skew over the top's registers                   38.8 ps      41.0 ps      35.8 ps      36.8 ps
=============================================== ============ ============ ============ ============

K3's flow is adopted (commit ``ff6db56``): it meets the power aim with setup above release 1.0's +16.6 ps.
K1's trunk is not. Its figures are in ``runs.csv`` as runs K0 to K3.

What stays open
---------------

The latency aim has now had three attempts (the designed trunk of runs H2 and H3, the 60 ps lead of run H2, and
the wide trunk of run K1), and all miss it. Its cause is in the specification's section "Clock tree of the top":
the tiles' own insertion of about 220 ps at SS, and about 270 ps from ``clk`` on the west edge, through five
SLVT buffers, to the farthest tile pin, which the pin plan of the floorplan fixes. The top's registers are
clocked with the tiles' registers, and a lead that would reach 400 ps failed the flat timing (design review D38).

Flop recovery trades setup for power on the global routes, which read setup differently from the extraction:
K2 and K3 differ by 6 ps of final setup for 64 flops. Its margin is a figure of these two runs, not a proof.
