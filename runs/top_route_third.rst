Third routing of the top: scan inputs into the tiles and the abstract's pin ends
================================================================================

The top was laid out again from its floorplan with ``make route-top``, 4 threads a stage, in the build folder
of the working tree. The tile kept its layout of run 5 (``runs/tile_signoff_second.rst``) and gained a new
abstract. Three runs were made. Run F1 and run F2 were stopped after global routing, and run F3 is the layout
of commit ``d54853d``, which the clean sign-off run of commit ``1c65e63`` builds again
(``runs/signoff_closure.rst``). Every figure below names its run.

What changed
------------

Stitching (commit ``e385008``). The top's sign-off had reported 32 of the tiles' 5,860 macro inputs different
from the RTL (``runs/top_signoff_first.rst``, run E). The RTL drives each tile's ``scan_in[2k]`` from the
block's ``scan_in[4t+k]``, and the stitching had put two flops of the top in front of it. Each chain now enters
its tile from its scan input with no register between, passes the tile's two chains as the RTL joins them, and
only then runs through the top's own flops to ``scan_out``. The floorplan check now fails a chain whose input
reaches anything but its tile's first chain. On the placement of run E it failed all 32 chains::

   FAIL  chain 31: scan_in[31] drives u_tile7 scan_in[6] with no flop between
   32 failed

Tile abstract (commit ``3c6ed09``). The routing check of run E found 142 end-of-line keep-out markers at the
inner ends of 71 tile pins (90 on M3, 52 on M5). The abstract's merged obstruction ran in line with each pin,
cut back only by the layer's spacing (18 nm on M3, 24 nm on M5), while the keep-out reaches 31 nm ahead of a
wire end on M3 and 48 nm on M5. At the pin ``hb_data[48]`` the tile has no metal of any net on that track
below the pin, and the abstract showed obstruction from 24 nm below its end. The windows around each pin now
reach over the layer's keep-out beyond both ends of the pin, which the tile's own routing keeps free of other
nets, and keep the spacing along its sides. A first try that gave the pins the tile's own wire beyond them
(up to 24.6 um of it) was dropped, because the top's router could then reach a pin far inside the tile.

The routing check on run E's routed top with the new abstract (29 minutes at ``-j 4``)::

   FAIL  routing      5 of 7 items passed, 1742 s
         fail rules/Corner_Spacing/M3: 1 ...: inst:u_tile6 and net62542 at 297.531 156.286 um
         fail pending/rules/Lef58EolKeepOut/*: nothing fails under the pending row ...: remove the row

No end-of-line marker was left. The one corner-spacing marker lies between a top wire that run E drew 19 nm
past the old pin end and the corner of the new window, so it belongs to a route made against the old
abstract.

Run F1: the scan inputs on the west edge
----------------------------------------

With the new stitching and the scan inputs on the west edge, global routing ended at -203.6 ps of setup at
SS, with the port-to-tile paths of the eastern tiles at the top of the list::

   Startpoint: scan_in[14] (input port clocked by core_clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by core_clk)
                         683.5  683.5   clock network delay (propagated)
                         500.0 1183.5 v input external delay
        1   18.9  106.7   51.5 1234.9 v scan_in[14] (in)
        ... eleven buffers ...
                    8.5    0.2 1531.5 v u_tile3/scan_in[4] (fpi_tile)
                         349.0 1349.0   clock network delay (propagated)
                         -203.6   slack (VIOLATED)

The input has half a cycle outside the block in ``func``, counted from the top's registers' mean clock arrival
(683.5 ps), and the tile's clock pin is reached 334 ps earlier, because the tile's own tree lies behind it. That
leaves the wire about 130 ps at SS, while the eastern tiles lie 300 to 450 um from the west edge. The run was
stopped. Each tile's four scan inputs now sit on M7 at the die's outer edge across the tile, in line with the
tile's ``scan_in`` pins that they drive and at least 0.5 um from the M7 straps (``flow/top_floorplan.tcl``).

Run F2: the buffers beyond the tile
-----------------------------------

Global routing ended at -41.5 ps. The worst path was again a scan input, ``scan_in[31]`` to ``u_tile7``, with
75.1 ps at the port and two buffers. Repair had placed them at x = 474.0 um, beyond the tile's east end at
427.6 um, because no cell can stand over the tile, so the wire ran 70 um east and back. The stitching stage now
drives each tile's scan input through one buffer placed in the first row beyond the tile's halo, in line with
the pin, and keeps both nets from later repair (``flow/top_scan_stitch.tcl``). The run was stopped.

Run F3
------

=============================================  ==============  ==============  ==============
figure                                         run C           run F2          run F3
=============================================  ==============  ==============  ==============
placed WNS at SS (ps)                          +42.4           n/a             +38.6
SS setup / FF hold after the tree (ps)         +9.5 / +10.0    +14.4 / +10.0   +6.6 / +9.9
overflowing gcell edges after global route     7               29              28
SS setup / FF hold after global route (ps)     +9.6 / +15.0    -41.5 / -4.7    -17.8 / +5.3
router violations after detailed routing       0               n/a             0
SS setup / FF hold, flow's extraction (ps)     +13.7 / +6.9    n/a             +7.2 / +6.8
=============================================  ==============  ==============  ==============

The worst paths after global routing of run F3 ran into the pool's entries (``u_pool.g_entry[10].u_entry.tag[5]``,
-17.8 ps), and the scan inputs met setup: ``u_tile5/scan_in[4]`` had +23.8 ps after the tree. The detailed
route ended with no violation. The ECO stage buffered ``m_result_tready`` at its port, as in run E, and found
no endpoint under its targets of 0 ps (setup) and 5 ps (hold), so it repaired no timing. The buffers of the
scan inputs stand 2.3 to 50.1 um (Manhattan) from their tile pins after legalization and repair, the farthest
for ``scan_in[0]`` at tile 0, whose pin lies at the spine's west end among the input units. The floorplan
check passes, with every scan input on M7 at its edge and each chain's last flop 8.9 to 27.4 um from its
output. The scan shift simulation of the final netlist passes all 32 chains (``make scan-shift LEVEL=fpi_top
NETLIST_STAGE=final``).

Checks of run F3 before the clean run
-------------------------------------

With the pending list emptied (commit ``1c65e63``), three groups of the sign-off command ran on run F3 at
``-j 4``, each with its own output folder, while the clean run began::

   PASS  equiv        6 of 6 items passed, 105 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 896 s
           note: not a full proof: 844 of 49054 compare points rest on 20000 random cycles (...)
   PASS  routing      6 of 6 items passed, 824 s

With nothing differing at the tiles' inputs, the register compare points that the proof leaves undecided rest
on the check's random runs, as its notes say, and no item fails. No end-of-line or corner marker is left at
the tile pins.

What was not run here
---------------------

The sign-off figures of this layout come from the clean run (``runs/signoff_closure.rst``). The picture is
``runs/top_route_third.png``, with a small copy in ``runs/top_route_third_small.png``.
