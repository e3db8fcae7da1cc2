Second routing of the top: first clean route
============================================

The top was routed again on the tile's fixed views (``runs/tile_views_fix.rst``) and the M8 and M9 grid of
commit ``9806f59``, with ``make route-top`` from an empty build folder, 4 threads a stage. Three runs were
made; only run C is kept, and every figure below names its run. Run C was laid out in an export of commit
``1250288``, and its GDS was streamed again at commit ``983ec08``. The layout stages of every later commit
up to this record are those of run C: the later changes touch only the check of the M6 band and the
documents.

What changed before the runs
----------------------------

* The stages after placement read each hardened block at each corner from its own view. Before, the top's
  FF corner read the tile's SS view, which the sign-off command's closing notes name as hiding hold misses.
* A timing ECO stage (``flow/eco.tcl``) runs between detailed routing and antenna repair. It reads both
  corners on extracted wires and repairs only where an endpoint is under the level's target (top: setup
  0 ps, hold 5 ps; tile: 0 and 0). On the routed tile with forced targets it added 3,298 cells and routed
  clean, from +28.8 to +58.0 ps of setup at SS and from +10.7 to +21.5 ps of hold at FF (a scratch run,
  not kept). In the runs below it found nothing to repair.

Runs A and B: the router gives up
---------------------------------

Run A held back 30% of M5 and M6 over each bank channel in global routing; run B did not. Both overflowed
on about 470 gcell edges after repair (run 5 of the first record: 1), all in the bank channels of columns 1
and 2, and the detailed router stopped after four rounds as not converging, with 1,550 violations in run A and
1,421 in run B. Its own summary of run B placed them in two kinds of place: pins hemmed in by obstructions at
the south tiles' pin edge (16 at x = 8.95 to 9.84 um, y = 65.77 to 65.88 um, for example), and places with
more nets than tracks in the bank channels (18 at x = 270.90 um, y = 117.77 um, for example).

* About 770 faults lay at the pins of the four south tiles (199, 201, 197 and 198 in run A) and one at a
  north tile, on M5: 559 spacing, 191 end-of-line and 46 end-of-line keep-out faults between the top's
  wires and the tile's obstructions. The tile's M5 pins were 84 nm long (65.796 to 65.880 um on the south
  row). The top's nearest M6 track (0.016 + 0.064 k um) crosses them at 65.808 um, 12 nm from the inner end,
  so each via's landing reached 65.772 um, into the tile's own metal that the abstract shows as obstruction.
  On the north row the track crosses 32 nm from the inner end, and no fault appeared there.
* The rest lay in front of the north bank of column 2 and the south bank of column 1, where the open ends
  of the channels had filled with the centre's logic (about 100 cells in each 5 x 5 um bin up to the
  halo) in front of 523 bank pins, one on every M4 track of the pin edge. The reserve of run A did not
  change the overflow (462 against 470 edges) and was taken out.

Fixes (commits ``e3ba52d`` and ``1250288``):

* The tile's pins are now 200 nm long, which holds three M6 and four M4 tracks of the top on each.
* Global placement of the top keeps the cells to 30% in a strip of 6 um beyond the halo along each bank's
  pin edge. The top's placement stage takes the strips out before legalizing, because the legalizer counted
  1,157 taps and end caps under them as misplaced (a first try that made them in the floorplan).

Run C
-----

=============================================  ==============  ==============
figure                                         run B           run C
=============================================  ==============  ==============
placed WNS at SS (ps)                          n/a             +42.4
SS setup / FF hold after the tree (ps)         n/a             +9.5 / +10.0
overflowing gcell edges after global route     470             7
SS setup / FF hold after global route (ps)     -38.1 / +8.0    +9.6 / +15.0
router violations after detailed routing       1,421           0
detailed routing, wall time                    n/a             9.0 min
SS setup / FF hold, flow's extraction (ps)     n/a             +13.7 / +6.9
ECO                                            n/a             nothing to repair
=============================================  ==============  ==============

Run C's detailed route went from 29,044 violations through 570, 231 and 149 to 0 in the ninth round.
The final stage found no open, no antenna fault, no top wire over a tile below M6 and none on M6 outside
a band, and extraction kept the parasitics. The hold repair of the tree and global-route stages inserted
12,236 hold cells (3,976 and 8,260). Cell area with the macros is 89,885 um2 (75% of the core).

The top's registers arrive from 543.2 to 619.9 ps at SS (296.5 to 353.5 ps at FF), and the tiles' clock
pins at 319 to 375 ps at SS.

Flat timing and targets of run C
--------------------------------

``make flat-timing`` (3.1 minutes) on run C's final databases, every check passed::

   PASS  SS func setup_wns 13.7 ps
   PASS  FF func hold_wns 6.9 ps
   PASS  FF scan_core scan input hold 6.9 ps, 0 violations
   PASS  FF scan_core hold of 192 scan hops across the tile boundary 47.6 ps
   PASS  SS u_tile0 skew 19.6 ps (at most 80)
   PASS  SS block skew 72.6 ps (at most 100)
   PASS  FF block skew 54.7 ps (at most 100)
   flat timing: every check passed

``make targets`` first failed the four north tiles' M6 band on 48 spine wires whose track lies 12 nm
outside the tile's edge and whose half width reaches 4 nm over it. The check now judges the part of a wire
over the tile (commit ``9c9cfe8``; with the band narrowed to a fiftieth it still fails three tiles), and
then::

   PASS  fpi_top SLVT share 12.5% of 106725 cells (at most 28%)
   PASS  u_tile2 M6 band: 67 of 296 usable tracks taken by the top, 0 wires of the top on M6 outside the band
   PASS  u_tile6 M6 band: 104 of 295 usable tracks taken by the top, 0 wires of the top on M6 outside the band
   targets: every target met

The scan shift of the routed netlists (``make scan-shift NETLIST_STAGE=final``) passed at both levels::

   SCAN SHIFT PASS: 32 chains        (fpi_top, 1,829 to 1,831 flops a chain)
   SCAN SHIFT PASS: 8 chains         (fpi_tile)

The GDS streams now carry no time stamps (commit ``983ec08``), so the same layout gives the same bytes and
the tile's sign-off stays valid for the top that merges it.

Pictures
--------

``top_route_second.png`` (and ``top_route_second_small.png``) show run C's routed top, drawn from its final
DEF by ``make route-picture LEVEL=fpi_top``; ``fpi_tile_route_second.png`` shows the tile with its longer
pins, drawn the same way.

Runs D and E: the input buffer
------------------------------

The top's first whole sign-off (``runs/top_signoff_first.rst``, run C) failed ``electrical`` on
``m_result_tready``, which synthesis left on an AND gate beside the result port with no buffer between.

* Run D buffered every input that meets a gate before the clock tree (commit ``49d520b``) and laid the top out
  again from the tree on run C's placement: overflow 4 edges, +10.1 ps of setup and +15.0 ps of hold after
  global routing, and +8.6 / +11.6 ps on the flow's extraction after detailed routing. The detailed route
  stopped after 14 rounds with one end-of-line fault on M3 at ``u_tile6/hb_request`` (and the check found a
  second at ``u_tile5``'s), at the pin's inner end against the tile's obstruction. Routing the two nets again
  left both, and routing them with their 24 neighbours again left both as well. Run D is not kept.
* Run E took run C's routed layout into the ECO stage of commit ``69f7cba``, which now buffers a bare input
  port on the routed layout, routes again any net with a router fault, and repairs timing under the target::

     m_result_tready: buffered by port_buffer103559
     nets with router faults:
     new or resized cells 1, moved cells 0, removed cells 0, nets routed again 2
     before SS 13.66 15.20 FF 201.98 6.92
     no endpoint under the targets of 0 ps (setup) and 5 ps (hold)

  The detailed route of the two nets ended with no violation. The tile's ECO found nothing and copied its
  database, and its GDS streamed again to the same bytes (sha256 ``e287aae3...``), so the tile's sign-off run
  5 stands for run E.

On run E's final databases ``make flat-timing``, ``make targets`` and the scan shift of the routed netlists
gave the same figures as run C above: every check passed.
