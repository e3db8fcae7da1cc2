Top scan chains ordered from port to port
=========================================

On the routed tile's views the placed top missed setup only on its scan paths
(``top_place_grid.rst``). Each chain began at its ``scan_in`` port on the west edge and went straight to
the first of its two tile chains, up to 400 um away, and its share of the top's flops ended in the tile's
column, far from the ``scan_out`` port on the east edge. The tile gives its scan inputs half a cycle, so a
port 500 ps after the clock could not reach the eastern tiles::

   u_tile3/scan_in[6] (fpi_tile)    800.4  825.0  -24.6 (VIOLATED)

Each chain now takes, in this order, the two free flops of the top nearest its ``scan_in`` port, the
tile's two chains, the top's share in its column (as before) and the two free flops nearest its
``scan_out`` port. The stitch stage removes the buffers that the earlier repair had put on the old port
wires. The long wires then run between registers, with a whole cycle, and every port meets a flop of the
top next to it. The settings are ``chain_head_flops`` and ``chain_tail_flops`` in ``flow/fpi_top.tcl``.
``scripts/check_floorplan.py`` now also fails a chain whose first or last flop lies more than 80 um from
its port. The lower sixteen scan inputs sit at the spine's south edge, where the nearest free flops of
the west units are 50 to 70 um away.

Both stitches were run on one global placement of the RTL of commit ``38edcee`` and placed with
``flow/place.tcl``, with 2 threads for the old stitch and 4 for the new one::

   make place LEVEL=fpi_top BUILD=build/top_route/impl

===========================================  ==============  ==============
figure (same global placement)               old stitch      new stitch
===========================================  ==============  ==============
WNS after stitching, before repair           -370.3 ps       -682.0 ps
TNS after stitching, before repair           -8,945 ps       -30,715 ps
WNS after placement                          -61.7 ps        +36.0 ps
TNS after placement                          -757.9 ps       0
worst endpoint after placement               u_tile3/scan_in[2]  blend sum
hold WNS, ideal clocks                       +25.1 ps        +23.5 ps
===========================================  ==============  ==============

The new stitch starts worse because its long wires are not buffered until the placement's repair, which
then closes them. On a first placement, of the RTL before commit ``c5e471b``, the scan paths of the new stitch met with room:
inputs to their head flops +129.8 ps, the tiles' scan inputs +176.6 ps and the scan outputs +285.9 ps. The
worst path of the placed top is now the blend unit's accumulator.

The chain check passes on the new placement: all 32 chains run through their two tile chains, all 14,305
scan flops of the top are stitched, the head flops lie 0.9 to 56.8 um from their inputs and the tail
flops 15.2 to 33.2 um from their outputs. On another placement the farthest head flop was 67.8 um away.

Not checked
-----------

The scan shift simulation was not run on the new chains.
