=============================
Agadir-FPI integration notes
=============================

You receive Agadir-FPI as one hardened block, ``fpi_top``, about 520 x 215 um, which contains its eight search
tiles (``fpi_tile``) and its twelve SRAM macros. It has one clock, one synchronous reset, three AXI4-Stream ports,
two status outputs and 32 scan chains, and it takes VDD and VSS from bumps over its whole area. Every port, format
and rule that you need to drive it is in the interface document (``doc/interface.rst``).


Clocks and modes
================

============ =============== ============ ================ ==========================================
mode         clock on clk    period       ``scan_en``      use
============ =============== ============ ================ ==========================================
``func``     ``core_clk``    1.000 ns     held at 0        normal operation
``shift``    ``scan_clk``    10.0 ns      held at 1        scan shift from the tester
============ =============== ============ ================ ==========================================

Your clock controller must select the tester clock ahead of ``clk``. The block has no clock mux, and the two
clocks must never be live together. ``core_clk`` is timed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, and hold at SS and FF with 8 ps. Skew inside the block is held to 100 ps. The block's port budgets
count from the mean clock arrival at its registers.


Reset and start-up
==================

``rst_n`` is synchronous and active low, so ``clk`` must run while you hold it. One low cycle is enough, and a
longer reset has the same effect. The block keeps its ports closed for the five cycles after ``rst_n`` is high
again, and ``s_load_tready`` rises in the sixth or seventh. The interface document, section "Reset", gives the
exact cycles.

After power-up the banks, the feature macros and the upper tree hold no defined value, so your software loads
them all. A frame is loaded as follows.

1. After a reset, send a one-beat NOP. The load unit discards beats up to the first ``tlast`` after a reset, and
   the NOP is that beat.
2. Send BEGIN. It clears ``status_error`` and opens the load.
3. Send the BANK packets of the eight tiles, the FEATURE packets and the TREE packet of eight beats, in any order.
4. Send COMMIT. The query stream opens in the second cycle after it at the earliest.
5. Check ``status_error``. If it is high, a packet was malformed, the configuration is not committed, and you
   send the frame again from BEGIN.

For the next frame you send BEGIN again when you are ready. The load waits until every query of the current frame
has left, including a result that waits for ``m_result_tready``, so your result sink must keep draining.
``status_busy`` is low once the block is idle.

A reset discards every query in flight and any result that is offered but not taken, so ``m_result_tvalid`` can
fall without a transfer. Your result sink must accept that. A reset keeps the memories and the upper tree, so after
a reset with an unchanged frame you send NOP, BEGIN and COMMIT alone.


Scan
====

The block has 32 chains. Top chain c runs through chains 2k and 2k+1 of tile c/4 (k = c mod 4) and through a share
of the top's own flops, about 1,470 flops a chain. The stitching report of the final layout gives the exact
lengths. You shift with ``scan_en`` at 1 and the 100 MHz test clock, and every port has 3.0 ns outside the block
in that mode. The stream outputs toggle during shift and mean nothing.

The SRAM chip enables are held off while ``scan_en`` is high, but the capture cycles of a test can write the
memories from random state. After a scan test you must reset the block and load every bank, feature row and tree
word again.


Port budgets
============

The budget of each port, the time allowed outside the block, is in the interface document, section "Top ports".
The load stream has 500 ps (NoC bridge), the query stream 400 ps (sampling stage), the result stream 450 ps (MLP
engine), and ``rst_n`` and the status outputs 500 ps. Every minimum delay is 0. The views assume a BUFx2 drive at
every input, the clock included, and a load of 10 fF at every output. If your drive or load differs, the views
must be rebuilt with the real figures.


Pins and outline
================

The load and query streams, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` enter on the west edge, at the height of
the block's central spine. The result stream, the status outputs and ``scan_out`` leave on the east edge. The
signal routing inside the block uses M1 to M7, and M8 and M9 carry its power mesh, so you route no signal over the
block. The LEF abstract gives the exact pin places and the outline.


Power and bumps
===============

The block has one supply domain, VDD and VSS. Its M9 mesh is fed by a bump array at 50 um pitch over the whole
block, with VDD and VSS alternating in a checkerboard, about 20 bumps for each rail. The static IR drop is held to
3% of supply per rail at 1.25 times the power-virus power, counted from the bumps, so the package and bump
resistance lie outside the block's budget. The macros are counted at 2.0 mW for each bank and 3.5 mW for each
feature macro. The power-virus run gives the block's power. Until it is recorded, take the specification's
estimate of about 150 mW for the tiles and macros alone.


Hand-off views
==============

``make views LEVEL=fpi_top`` builds the views of the top, and ``make views LEVEL=fpi_tile`` those of the tile, in
``build/impl/LEVEL/views/``. The views come from the last layout stage that has run, so a view built before
routing has no extracted parasitics behind it.

================ ===============================================================================
view             content
================ ===============================================================================
GDS              the layout, the top with the tile's GDS merged in
LEF              the abstract, with pins, obstructions and the supply mesh
Liberty          one view for each corner (SS, TT and FF), each written with that corner alone,
                 from an SDC without the driving-cell lines
netlist          Verilog of the final layout, with the tiles as instances of ``fpi_tile``
SPEF             extracted parasitics of the final layout
SDC              the sign-off constraints of modes ``func`` and ``shift``, from ``constraints/``
================ ===============================================================================

The SRAM timing in every view comes from an abstract model with a typical view only, so the block's timing at SS
and FF is an estimate for the memories.
