Top clock tree
==============

Release 1.0's top took the stock tree builder's tree with a skew bound. It had 12 levels and 1,340 buffers,
reached the top's registers at 571.8 ps at SS, and left 13,791 hold cells after global route, 10,913 of them on
scan inputs. This record follows the tree that replaces it, described in the specification's section "Clock
tree of the top", from the prototypes that chose its parts to run H2, its first build.

Where the latency went
----------------------

Prototypes on run H0's placed top (placement wires, SS and FF, the flow's derates) took the tree apart:

================================================================== ============ ============ ========
prototype                                                          registers SS registers FF skew SS
================================================================== ============ ============ ========
stock builder, tiles and SRAMs off the net, RVT buffers (r1)       493 ps       274 ps       34 ps
same, SLVT buffers (e7)                                            373 ps       229 ps       28 ps
same, LVT buffers (e8)                                             397 ps       240 ps       34 ps
RVT H trunk to the tile pins (v1), tile pins                       326-354 ps   185-205 ps
SLVT H trunk (v2c), tile pins, with register taps on its nodes     223-245 ps   143-162 ps
================================================================== ============ ============ ========

With the tiles' pins off its net the builder's own tree was no faster, because 91% of the registers sit behind
138 clock gates whose branches span up to 240 um, and the builder delays every other branch to the slowest.
At SS an RVT buffer stage costs 40 to 50 ps against 26 to 34 ps in SLVT, which took 120 ps off the builder's
tree. Slew limits, buffer spacing and cluster sizes moved the builder's latency by less than 30 ps (e2 to e6).
Trees built below taps with the gates' nets listed (t1, v1) were not balanced across the gates: a gate's
registers arrived 65 to 220 ps after the gate's own clock pin, with no delay to match on the other branches.

Run H2
------

Run H2 is the flow of commit ``d1a10e9`` with the new clock-tree stage, from the floorplan to GDS, in the trial
build folder, with the top's registers set to lead the tiles' by 60 ps. Its clock-tree stage reported:

.. code-block:: text

   tile trunk: 1 repeaters to the centre at 213.7 111.0, column nodes at 49.2 158.9 268.5 378.1
   registers of the tiles at 466.2 ps and of the top at 405.0 ps at SS, 1.1 ps to go
   0 delay cells between the root and the later side
   scan hops between leaves in the top's shares: 9228 before and 2074 after the re-order
   SS tile pins at 233.4 233.4 233.3 233.4 236.3 236.2 236.2 236.3 ps
   FF tile pins at 153.6 153.6 153.6 153.6 156.5 156.4 156.4 156.5 ps

Hold cells by the class of endpoint that they pad (``make hold-cells``):

=============== ============= ============ ============ ============
endpoint        H0, tree      H0, routes   H2, tree     H2, routes
=============== ============= ============ ============ ============
scan input      3,449         10,913       186          855
SRAM input      0             7            1            6
tile pin        0             0            0            34
other           914           2,871        288          1,597
all             4,363         13,791       475          2,492
=============== ============= ============ ============ ============

The global-route stage's estimate made every clock path slower than the tree stage's: the tile pins 268 to 304
ps at SS, the top's registers 448 ps. The trunk's nets were routed 10 to 60% longer than their straight lines
(the centre's net 355 um against 220). Release 1.0 showed the same: 554 ps at the tree stage, 625 ps on the
global routes and 571 ps once routed and extracted. Its hold repair therefore works against a skew that the
routed layout does not have.

Once routed, the trunk's long nets were slower than the tree stage's estimate, and the lead grew to about 80 ps
at SS. The top's own timing passed (setup +31.5 ps at SS, hold +10.5 ps at FF on the flow's extraction), but
the flat timing failed:

.. code-block:: text

   FAIL  SS func setup_wns -50.5 ps          (rst_n to u_reset.hold[2])
   FAIL  SS func hold_wns -23.2 ps           (u_result_path.u_egress.m_result_tdata[207] to its port)
   FAIL  SS func boundary_setup_wns -26.3 ps (scan_in[0] into u_tile0)
   FAIL  SS block skew 126.7 ps (at most 100)
   PASS  FF block skew 77.5 ps (at most 100)

The flat timing takes the port budgets from the mean arrival over every register of the block, three quarters
of them in the tiles, so the lead moved the reference later for the top's ports. The design review's rows C2
and D38 hold the reasoning.

Run H3
------

Run H3 aligned the two (``register_clock_lead`` 0, with 20 ps allowed for the trunk's routed wires). The stage
put six delay cells ahead of the register tree:

.. code-block:: text

   registers of the tiles at 466.2 ps and of the top at 405.0 ps at SS, 81.1 ps to go
   ...
   registers of the tiles at 466.0 ps and of the top at 488.5 ps at SS, -2.5 ps to go
   6 delay cells between the root and the later side

=============================================== ============== ============== ==============
figure, flow's extraction or flat timing        H0 (rel. 1.0)  H2             H3
=============================================== ============== ============== ==============
top setup at SS, flow's extraction              +4.5 ps        +31.5 ps       +17.6 ps
top hold at FF, flow's extraction               +6.8 ps        +10.5 ps       +6.8 ps
top's registers, mean at SS                     570.7 ps       407.6 ps       496.4 ps
flat setup at SS                                               -50.5 ps       +21.7 ps
flat hold at FF                                                -20.4 ps       +6.8 ps
block skew, flat, SS and FF                                    126.7, 77.5 ps 54.8, 54.6 ps
placed cells, fill and taps aside               109,425        62,543         62,604
hold cells                                      13,791         2,807          2,913
=============================================== ============== ============== ==============

Four of run H3's chains broke in the scan shift of its routed netlist (design review D39): placement had put
clock inverters in front of their tail flops, which the re-order did not follow. The stage now follows them and
checks every chain's length after the re-order.
