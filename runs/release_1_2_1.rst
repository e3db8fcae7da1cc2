Release 1.2.1 layouts
=====================

Release 1.2.1 is release 1.2's RTL, with ECO 1's RTL and model patches applied in the tree (commit ``628c2b7``)
and the mends of design review rows F1 to F4 (commit ``016f015``), laid out anew at both levels by the base
flow at 1.0 GHz. Release 1.2 was release 1.1's layouts edited by ECO 1, so no layout of release 1.2 is reused.

Runs
----

Run U1 built both levels in the working build from the RTL to GDS. Runs C1 and C2 are ``make signoff`` from a
fresh clone with an empty build folder and the lock beside it, with ``--record``, of commits ``5bc1387`` and
``ed15bd9``. C1's tile and top DEFs are byte for byte those of run U1, and C2's tile is C1's.

======= ============================================================ =================================================
run     change                                                       outcome
======= ============================================================ =================================================
U1      base flow on the mended RTL                                  tile routed clean, +49.8 ps setup at SS and
                                                                     +12.1 ps hold at FF in the flow; the top's
                                                                     clock tree stage stopped, because legalizing
                                                                     moved the root buffer 10.9 um (limit 10 um)
U1      the root held on the legal site nearest the ``clk`` pin      top routed clean, +6.3 ps setup at SS and
        while the cells around it are legalized (``5bc1387``)        +14.6 ps hold at FF in the flow; sign-off
                                                                     timing +9.0 ps and +14.1 ps
C1      clean ``make signoff`` of ``5bc1387``                        tile SIGNOFF PASS, top SIGNOFF FAIL on
                                                                     ``routing`` alone (13 Lef58EolKeepOut/M5
                                                                     faults), every own script passed
U2      tile abstract with the end windows over the keep-out's back  top's routing check passes (``--only
        extension (``ed15bd9``), top laid out again                  routing``), flow timing unchanged
C2      clean ``make signoff`` of ``ed15bd9``                        SIGNOFF PASS at both levels, every own script
                                                                     passed, 47 minutes at -j 15
======= ============================================================ =================================================

Run C1's routing check found 13 end-of-line faults on M5, each between a top net and a tile, all at the tile's
spine-facing edge and at 30.036 um or 81.924 um from the tile's west end, where the pins ``disp_data[30]`` and
``disp_data[51]`` lie on M5::

    Lef58EolKeepOut/M5: _018487_ and inst:u_tile0 at 81.924 65.680 um
    Lef58EolKeepOut/M5: inst:u_tile0 and net414 at 30.036 65.680 um
    ... 11 more, at the same two places in every tile

The top's wire lands on each pin by a via from M6, and the faults lie at the pin's inner end, 0.2 um inside the
tile, where the net's M5 shape ends. The layer's keep-out reaches 0.048 um back along the wire from that end and 0.024 um to its sides. The
tile abstract cuts windows out of its merged obstructions around each pin, ahead of each end, but not back along
the pin, and the merge had left slivers 1 nm wide beside these two pins' ends (``RECT 30.023 65.68 30.024 65.699``).
The nearest real metal of another net there, ``disp_data[29]`` and ``bank_row[22]``, lies 0.7 um away. With the
end windows over the back extension too, the slivers are cut, and the top's routing check passes. The 1.1 GHz
grade's top (run T5, ``runs/grade_1100.rst``) failed with 14 faults of the same class, at other pins of its own
tile.

The clock tree stage puts the root of the top's trunk beside the ``clk`` pin at the west edge, where the delay
cells of the register tree's lead and the load unit's cells crowd. On the mended RTL the legalizer moved the root
by 10.9 um, and the stage's own check, which holds every trunk buffer within 10 um of its planned place, stopped
the run. The root now stands on the legal site nearest its planned place while the cells around it are
legalized, and the check then finds it unmoved.

The top's worst setup paths in sign-off are the budget paths from ``rst_n`` to the reset registers
(``u_result_path.port_rst_n`` at +7.4 ps, ``u_reset.reset`` at +13.6 ps and ``u_reset.hold[1]`` at +14.7 ps in
run C2), whose
capturing registers are clocked about 75 ps before the mean arrival of the port registers that the budget
counts from. Release 1.2's top, an ECO of release 1.1's tree, left +38.1 ps there.

Sign-off of run C2
------------------

From run C2's summary and reports::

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

    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS fpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  SS func setup_wns 16.3 ps
    PASS  FF func hold_wns 4.1 ps
    PASS  SS block skew 73.7 ps (at most 100)
    PASS  FF block skew 80.0 ps (at most 100)

========================================== ============== ============== ============== ==============
figure                                     tile, M3       tile, C2       top, M3        top, C2
========================================== ============== ============== ============== ==============
setup WNS at SS                            +45.2 ps       +56.0 ps       +38.1 ps       +7.4 ps
hold WNS at FF                             +10.4 ps       +11.6 ps       +13.5 ps       +14.1 ps
flat setup, flat hold                                                    +26.0, +12.1   +16.3, +4.1
skew over the level's registers            18.1 ps        28.2 ps        51.3 ps        51.5 ps
block skew, flat, SS and FF                                              54.0, 51.6 ps  73.7, 80.0 ps
mean clock latency at SS                                  235.9 ps       491.9 ps       526.2 ps
power on the virus window, TT              9.23 mW        9.13 mW        157.70 mW      157.17 mW
static drop, worst rail                    0.317%         0.310%         1.116%         1.104%
placed cells                                              24,001         65,003         67,453
SLVT share                                 4.5%           3.3%           11.4%          10.2%
========================================== ============== ============== ============== ==============

The top's timing, power and drop are estimates through the SRAMs' typical-only views. Its setup margin fell from
+38.1 ps to +7.4 ps, on the ``rst_n`` budget paths above. Release 1.2's top kept release 1.1's clock tree, and the
new tree clocks the reset registers earlier against the port registers' mean. The flat hold margin fell from
+12.1 ps to +4.1 ps, and the block skew rose to 80.0 ps at FF. Neither was traced further.

Rates
-----

The rates are the sign-off bench's figures of run C2, against release 1.2's of run M3.

========================================== ============== ==============
figure, 8 contexts                         run M3         run C2
========================================== ============== ==============
sustained workload, cycles a result        4.141          4.180
64-point coarse set                        4.7266         4.8125
raster order on the sustained set          5.4209         5.501
hand-back spacing, cycles a record         4.0            4.0
========================================== ============== ==============

In the simulator, release 1.2's pool with the new hand-back order gave 4.1627 and 4.7422, so the order costs
about 0.02 cycles a result and the pool's pointers the rest. A pool with a round-robin over the open tiles in
place of the one over all entries gave 4.1786 and 4.8594, and was not kept.

Release runs, hand-off and IR maps
----------------------------------

In run C2's clone, ``signoff run --release`` gave SIGNOFF PASS at ``fpi_tile`` (28 checks) and ``fpi_top`` (30
checks). ``make handoff`` wrote 18 views a level into ``build/handoff/``, and ``make handoff-check`` timed each
folder alone::

    PASS  fpi_top func FF: 1345 port paths in sign-off, 1345 from the hand-off, largest difference 0.001 ps
    PASS  fpi_top shift FF: 1345 port paths in sign-off, 1345 from the hand-off, largest difference 0.001 ps
    handoff_check: all 8 runs within 1 ps of sign-off at every port path

The IR maps of both rails of the top, drawn by ``scripts/ir_map.py`` from run C2's ``ir`` folder against the
top's limit of 1.6% (11.2 mV), give a worst drop of 6.89 mV on VDD and 7.73 mV on VSS.

.. image:: ir_top_vdd_release_1_2_1.png

.. image:: ir_top_vss_release_1_2_1.png

CI (``bash .ci/run`` with no ``HOME``) in a fresh clone of commit ``bb3b3cf``: 19 of 19 steps passed in 622 s.

Not checked
-----------

The wait benches' bounds are derived from the pool's and the tile's sizes and the link's spacing, as engineering
bounds, not proofs. The mended tile meets its bound with delayed grants at 84% of it. Release 1.2's RTL misses
every bound of those runs by far.

Pictures
--------

.. image:: fpi_top_release_1_2_1.png

.. image:: fpi_tile_release_1_2_1.png
