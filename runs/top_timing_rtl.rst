Top timing from the RTL
=======================

The top's longest stages were shortened in its RTL, and the top was placed twice in one export of the flow of
commit ``6047873``, with the same tile views: once with ``rtl/top`` of commit ``f2cdbe8`` (before) and once with
that of commit ``38edcee`` (after). Each placement ran as::

    make views LEVEL=fpi_tile BUILD=build/top_timing/impl
    make synth place LEVEL=fpi_top BUILD=build/top_timing/impl
    make top-report LEVEL=fpi_top BUILD=build/top_timing/impl

The top took about 5 minutes with 4 threads. Timing is at SS from placement wires and ideal clocks, and the SRAM
figures rest on the kit's typical-only model, so every figure is an estimate. The functional figures read
``constraints/fpi_top_func.sdc``, which holds ``scan_en`` low. The figures before the last repair are those of
the global placement, because the stitched stage's scan wires hide the logic behind the long QN-to-SI loads.

Since the first placement, the flow constraints time ``scan_en`` against the test clock and the scan stitch puts
two flops beside each scan port. With both, the top of commit ``f2cdbe8`` already meets setup after repair
(+36.7 ps). The RTL changes below act on the paths that the last repair had to close, and on synthesis's
own estimate.

Causes and fixes
----------------

=============================  ===================================================  =========  =========
endpoint at global placement   cause and fix                                        before     after
=============================  ===================================================  =========  =========
``u_resume_walker``            The last stage picked the depth-5 node by a 32:1     -102.8 ps  +16.5 ps
``.final_path[1]``             mux of the upper tree, tested it and chose the
                               descriptor. The four depth-5 nodes that the path's
                               depth-3 node leaves possible are now tested a stage
                               earlier, and the resume walker tests depths 0 to 2
                               beside its bounds.
``u_new_walker``               The same depth-5 test, in the new-query walker.      -38.8 ps   +9.3 ps
``.final_path[1]``
``u_load_unit.status_error``   ``m_result_tready`` at the east edge reached the     -48.3 ps   +162.2 ps
                               error status at the west end in one cycle. The
                               transfer of an error result is registered at the
                               port first, and the status still rises within two
                               cycles.
``u_stream_arbiter``           The hand-over to the result path at the east end     -44.9 ps   met
``.in_flight[7]``              fed the query count's adder. The count takes the
                               hand-over from its register, and the drain and busy
                               terms stay as they were.
``u_result_path.u_weight``     The 17x17 multiply-add of W_1 and W_2 filled one     -39.1 ps   +69.8 ps
``.product[14]``               cycle. Partial products on both halves of the
                               reciprocal now come a cycle earlier, entry 1's
                               straight from the divider, and the weights leave
                               in the same cycle of the frame.
``u_reset.reset``              The stretcher's count test lay between the reset     -26.7 ps   +29.4 ps
                               pin and the internal reset. It is held in a
                               register of its own.
``m_result_tvalid``            Gated by the reset register, which drives the        +21.0 ps   +158.9 ps
                               tiles from the west half. The result path has its
                               own copy of the register.
=============================  ===================================================  =========  =========

The reset copy registers the same ``rst_n`` as the register that resets the tiles, so it is a copy and no second
reset domain. It moves the wire across the die from the output side to its input side, where the time outside
the block is 500 ps against the output's 450 ps. Before repair it is therefore the worst logic endpoint of the
new top::

   u_result_path.port_rst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.0  1003.1  -56.1 (VIOLATED)

After repair it meets with +83.5 ps, and ``m_result_tvalid`` with +163.2 ps.

The link control's credit count, which missed by 97.1 ps in the first placement, the pool's resume-state update
and the new-query walker's depths 0 to 2 were shortened in earlier commits, and they meet at global placement in
both tops (the credits above +107 ps, the resume state at +109.6 and +122.6 ps, depths 0 to 2 at +24.0 and
+22.5 ps). They were left as they were.

Three more changes act on paths that did not miss before. The hand-back grants and the spare count read a
register count of the entries that wait for each tile, in place of an OR over all 24 entries. The resume walker
prunes by the sign of the third-best distance less the bound, one four-term difference in place of a sum and a
compare in series (``choose_qualify`` went from +29.3 to +165.9 ps at global placement). Each blend channel has
its own copy of the three slice selects, with the neighbour's valid bit folded in, so that no token drives a
whole bank of multipliers. Assertions check the waiting count and the select copies against the signals that they
replace.

The blend copies took the blend's last bank out of synthesis's worst paths, but not out of the placed top's. At
global placement the middle bank reached -38.7 ps, against +16.7 ps before. Its select now starts from a
register with three loads, and the rest of the path is the 18x8 multiply-add, which did not change::

   u_result_path.u_blend.g_channel[2].sum1[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.7  966.4  -38.7 (VIOLATED)

A prefix built in groups of four was tried in the arbiters and taken back. Its placement put the dispatch pick
at -44.3 ps against +29.6 ps before, but the doubling tree gave -50.9 ps in the final placement, so that
difference came from placement and not from the prefix. The dispatch pick runs from a tile's credit through the
pool's 24-entry round-robin, and its logic is the same in both tops.

Results
-------

=========================================  =================  =================
figure                                     before             after
=========================================  =================  =================
synthesis, cells                           48,975             49,254
synthesis, flops                           14,184             14,305
synthesis, area                            7,922.1 um2        7,982.3 um2
synthesis estimate, WNS                    -206.8 ps          -171.8 ps
synthesis estimate, TNS                    -133,130 ps        -49,135 ps
global placement, logic WNS                -102.8 ps          -56.1 ps
global placement, logic TNS                -1,411.7 ps        -1,078.6 ps
global placement, failing logic endpoints  93                 72
endpoints left to the last repair          55                 91
cells resized by the last repair           58,089             68,828
WNS, flow constraints                      +36.7 ps           +39.5 ps
WNS, functional constraints                +36.7 ps           +39.5 ps
TNS, both                                  0                  0
hold WNS, ideal clocks                     +20.0 ps           +20.1 ps
placed cells without taps                  78,377             79,900
placed area without taps                   11,828.3 um2       11,996.2 um2
SLVT share of the placed cells             6.9%               8.1%
buffers in the placed top                  29,081             30,106
density of spine, centre and east end      39.7, 52.5, 35.2%  40.0, 52.9, 36.1%
routing overflow                           0                  0
cycles a result, sustained run             4.6124             4.6124
=========================================  =================  =================

Logic figures leave out the scan ports and the tiles' scan inputs, whose paths the flow times at the core clock.
The synthesis estimate is that of ``synth/results.txt``, from ideal clocks and wires by fan-out before any repair.
Its worst paths before were the blend's last bank (token to egress slice), which leave its twenty worst after.
Its worst after are the weight unit's normalizing shift and partial products and the resume walker's first stage.

The worst functional endpoints after repair are the divider's paired steps, whose trial subtractions synthesis
builds as ripple adders, and the blend's middle bank::

   u_result_path.u_weight.u_reciprocal.g_stage[4].g_pair.remainder[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.8  888.3  39.5 (MET)
   u_result_path.u_blend.g_channel[7].sum1[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.7  887.5  40.2 (MET)

The RTL gains show in synthesis's estimate and at global placement. After repair the two tops differ by
2.8 ps, less than the spread that placement alone gives a path whose logic did not change (the dispatch pick above
moved by 80 ps at global placement). The new top costs 1,523 more placed cells, about 120 of them flops, and its
last repair had more endpoints to close and resized more cells. The gain is therefore a smaller logic depth and
a better estimate in synthesis, not a smaller repair.

The ``signoff run signoff/fpi_top.toml --only design,bench`` run passes every bench run after each change, with
``bench_cycles_per_result`` at 4.6124. No latency that the interface states has changed except that
``status_error`` rises two cycles after the transfer of an error result, one cycle later than before.

Not checked
-----------

The sign-off bench builds the testbench without assertions, so the design's assertions were run in a separate
build of the same bench with them enabled. Every run passed, and a copy with the waiting count's check inverted
failed at once. Hold was not repaired, and the clock tree, routing and equivalence were not run on these
netlists.
