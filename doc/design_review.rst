========================
Agadir-FPI design review
========================

Each row is a fault that was shown with a concrete case. Rows R1 to R12 come from the first review of the
architecture and rows S1 to S5 from a second one, both before the RTL. Rows D1 to D14 were found while the
specification was written, D15 by the model's rate estimate, and D16 to D35 by the runs of the implementation.
Rows C1 to C7 come from a review of the top's clock tree of release 1.1 before it was built, which worked cases
through the specification's section on it, and D36 on from the runs of release 1.1. Rows E1 to E6 come from a
review of the specification's section on ECO 1 before its RTL, which worked the link's cases through it cycle by
cycle, and E7 from the first RTL patch. Rows G1 to G8 come from a review of the specification's section on the
1.1 GHz grade before its first layout, which worked release 1.2's layouts at 0.909 ns through it (run N1). Rows F1
to F4 are faults of release 1.2's RTL that simulation at the ports showed, mended in release 1.2.1. Each row names
the run or record that shows it fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame N+1's first bank packet is taken, then a query is taken under frame N's commit and reads frame N+1's
       rows. A query and a load beat in one cycle are both taken, and a steady query stream starves the load.
     - high
     - One registered arbiter. A load beat clears the commit and closes the query ingress, loads wait for the
       drain, queries wait for the next COMMIT, and the load wins a tie.
     - top run ``frames``, whose testbench checks every ``s_query_tready`` against the previous cycle's commit and
       load valid
   * - R2
     - 3.2 to 3.8 leaf visits a query make 4.2 to 4.8 walks a result, so one walker cannot hold 5 cycles a result
       with margin.
     - high
     - Two walkers (new queries and resumes), a pool of 24 by Little's law, splits on the axis of largest spread.
     - model's rate estimate (4.21 cycles a result), top run ``workload`` (4.61)
   * - R3
     - With contiguous leaf ownership, Morton-ordered queries took 11.2 cycles a result, because one tile gets
       hundreds of queries in a row.
     - high
     - Leaves are spread over the tiles by heap index (now as in S3), and the sustained run is scan-ordered.
     - top run ``workload`` on the sensor's scan order, 4.61 cycles a result
   * - R4
     - 256 coarse points on fewer splits leave axis-3 leaves at heap 16 to 31 with no descriptor.
     - medium
     - A leaf at heap h and depth d uses slot h x 2^(6-d) - 64, and the upper depth is near log2(N/16), at least 3.
     - top run ``small`` at 64 and 256 points, whose upper leaves all have axis code 3
   * - R5
     - From all ones, a gated context keeps "hand-back pending" through reset and hands back garbage, and a
       credit exceeds ``CONTEXTS``.
     - high
     - Every clock gate ORs the level's registered reset into its enable, except the upper tree's.
     - four-state reset run of both levels (``make reset-x``), assertion ``credit_limit``, the tile's gate-level
       runs from three random states and all ones (``runs/tile_signoff_first.rst``), the top's, 20 of 20
       (``runs/top_signoff_first.rst``, run E)
   * - R6
     - A child loop or an interior row 63 makes a context descend for ever, and the pool then fills and blocks
       every tile with ``status_error`` low.
     - medium
     - Three error exits (stack overflow, 65th fetch, child range) complete the query with its error bit and set
       ``status_error``.
     - tile runs ``err_overflow`` (ten levels, see D4), ``err_loop`` and ``err_row63``, top run ``malformed``
   * - R7
     - A reset at beat 10 of a 65-beat bank packet makes the idle load unit decode point data as a header.
     - medium
     - A marker word in every header, RESYNC after reset, and discard to the next ``tlast`` on a fault.
     - top run ``reset_load``, with the source continuing and restarting
   * - R8
     - Mode ``shift`` holds ``scan_en`` at 1, so the flow neither times nor repairs shift paths behind clock
       gates, and sign-off then finds hold misses at FF.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off modes hold it.
     - hold at every scan input with ``scan_en`` free in ``make flat-timing`` (``runs/flat_timing_first.rst``),
       the tile's sign-off hold in both modes at FF (``runs/tile_signoff_first.rst``), the top's, +7.5 ps at FF in
       both modes (``runs/top_signoff_first.rst``, run E)
   * - R9
     - A 53 um tile's M6 band keeps about 175 usable tracks after straps, against 195 to 215 wires of two-beat
       96-bit links.
     - high
     - Three 64-bit beats a record (about 152 wires), base straps only in the band, tile about 62 um tall with
       about 210 usable tracks.
     - global routing of the top placed on the routed tile, no overflow in any band (``runs/top_place_grid.rst``),
       the top's final stage, which finds no top wire in a tile below M6 or outside a band
       (``runs/top_route_first.rst``), and ``make targets`` on the first clean route: 4 to 104 of 295 or
       296 usable band tracks taken a tile (``runs/top_route_second.rst``)
   * - R10
     - A 62 um spine leaves 4,440 um2 of pockets for about 4,800 um2 of center logic, no unrotated bank faces its
       tile, and a 168 um die holds no halo around two feature macros.
     - high
     - A 90 um spine, banks pin edge to pin edge around a shared channel and mirrored toward their tiles, a die
       taller than two feature macros and halos.
     - placed top, spine at 40.0% and 52.9% over tile columns 1 and 2 (``runs/top_timing_rtl.rst``),
       ``make check-floorplan`` of orientations and halos
   * - R11
     - At 0.09 um2 a cell, 4,400 to 4,700 scan flops leave less than the smallest cell for the rest, so the
       outline would run near 80%, and the top's own logic is 30,000 to 35,000 cells.
     - medium
     - The outline is derived from the flops at 0.3645 um2 and the rest at an average, about 93 x 62 um, and both
       sizes are corrected at the first synthesis.
     - first synthesis at ``CONTEXTS`` = 8 (``runs/synth_first.rst``), 57.7% starting utilization in
       ``make targets``
   * - R12
     - A tile fed at every M6 pin counts no drop along its M6, while the top counts only to its landings. At 40
       um between landings the M6 alone takes the tile's whole 0.8%.
     - medium
     - M7 straps at most 10 um apart for each rail over the tiles, and the tile's analysis fed only at the
       landings.
     - tile IR check fed at the top's landings, 0.330% (``runs/ir_tile.rst``), estimate on the placed top
       (``runs/ir_top.rst``), IR check of the routed top fed at its bumps, 0.96% on VDD and 1.09% on VSS
       against 1.6% (``runs/top_signoff_first.rst``, run E)
   * - S1
     - Neither sign-off mode times a scan hop between two gated flops, so a hold miss after routing or an ECO
       loses bits in silicon with sign-off clean.
     - high
     - A project timing script on the final extracted databases with ``scan_en`` free, at SS and FF with OCV,
       across tile boundaries too.
     - ``make flat-timing`` with ``scan_en`` free at SS and FF, on placed databases
       (``runs/flat_timing_first.rst``) and on the final extracted databases of the first clean route: scan
       input hold +6.9 ps at FF, 192 hops across the tile boundary +47.6 ps (``runs/top_route_second.rst``)
   * - S2
     - A header that announces four beats but ends on the third makes the discard swallow the next good packet,
       and a later COMMIT then releases queries on stale rows without an error bit.
     - high
     - The discard ends at the faulty beat when it carries ``tlast``, a COMMIT needs a BEGIN since the last reset
       or fault, RESYNC sets no error, and software sends a NOP first.
     - top run ``malformed``
   * - S3
     - With upper splits alternating x and y, h mod 8 sends a sweep along x to two tiles, which then saturate.
     - did not hold
     - None. The model's rate estimate measured the case: a line along x crosses four leaves of a 64-leaf tree,
       and both h mod 8 and the folded (h XOR (h >> 3)) mod 8 put them on three or four tiles. The folded mapping
       gave 4.35 cycles a result on the sustained stream against 4.21 for h mod 8, so h mod 8 stays. A raster
       order along x misses the target under every mapping tried (7.4 to 8.9 cycles), which the query order and
       not the mapping causes. The specification's workload is the sensor's scan order.
     - model's rate estimate (``runs/model_rate_estimate.rst``), top run ``workload``
   * - S4
     - With one coarse point, the two empty list entries get real weight and 60% of the result comes from
       meaningless rows. Zero points have no defined result.
     - medium
     - An empty entry is distance all ones and gets zero weight. No neighbour gives zero data and the error bit.
     - top run ``small``, with two points, one point (``few1``) and none
   * - S5
     - A one-cycle reset during a hand-back lets the top, out of reset one cycle before the tile, take a stale
       beat, so a record is corrupted or a credit exceeds ``CONTEXTS``.
     - high
     - The top stays in reset 4 cycles longer than the tiles, and every link beat carries a first-beat flag.
     - tile run ``reset_pulse`` with a one-cycle reset in each hand-back beat, top run ``resets`` with a
       one-cycle reset in mid-traffic
   * - D1
     - A query and a load beat become valid together on a committed, idle unit. With ``s_query_tready`` set only
       from the previous cycle's ``s_load_tvalid``, the query is taken in that cycle, so the load does not win.
     - medium
     - ``s_query_tready`` also needs ``s_query_tvalid`` in the previous cycle, so a tie goes to the load.
     - top run ``frames``, with the first new query and the first load beat offered in the same cycle
   * - D2
     - The top's handshake outputs come from registers, so in the first cycle of its reset they can still be
       high and a query or load beat is taken while the logic is in reset.
     - low
     - The three handshake outputs are gated by the reset register.
     - top run ``resets``, with both sources holding valid through the reset
   * - D3
     - A BEGIN sent as the first packet after a reset is consumed by RESYNC, so the frame's COMMIT faults and
       queries never open.
     - low
     - Software sends a one-beat NOP first, and the interface states that a BEGIN sent first must be repeated.
     - top run ``malformed``, whose ``resync`` case starts with a BEGIN after power-up (``runs/top_coverage.rst``)
   * - D4
     - A search holds one stack entry for each interior row on its path, so a nine-level subtree fills the
       eight-entry stack without an overflow, and R6's nine-level test never reaches that exit.
     - low
     - The overflow test uses ten levels, and a nine-level case checks a full stack without an error.
     - tile runs ``deep`` and ``err_overflow``
   * - D5
     - Tile outputs come straight from registers, so in the first cycle of a tile's reset they still carry
       traffic.
     - none
     - No fix. The top is in reset from one cycle earlier and stays in reset 4 cycles longer, and the tile bench
       checks the ports from the second cycle.
     - tile runs ``reset_idle``, ``reset_traffic`` and ``reset_pulse``
   * - D6
     - Every SRAM input needs 50 ps of hold at every corner. With the request and write registers close to the
       pins, a few buffers an input come to about 9,500 cells for twelve macros, in no estimate.
     - medium
     - Room is kept at the pin edges in the bank channels and the feature strip. The buffers follow synthesis, so
       they count against no synthesized limit.
     - hold repair in the top's clock-tree and global-route stages (``runs/top_route_first.rst``), sign-off hold
       of the routed top, +7.5 ps at FF (``runs/top_signoff_first.rst``, run E)
   * - D7
     - The read-data path across the tile boundary has 230 ps left only by the macro's typical-only 218 ps. A
       memory half again as slow at SS would miss it.
     - low
     - None now, since sign-off uses the kit's model with a 10% derate. The two spare cycles of the five-cycle
       bound allow a register stage at the top.
     - the tile's sign-off setup at SS (``runs/tile_signoff_first.rst``), the top's with the macro derate,
       +22.3 ps at SS over all paths (``runs/top_signoff_first.rst``, run E). The first top placement left +660 ps on

       ``bank_row`` (``runs/top_place_first.rst``).
   * - D8
     - A BANK packet for tile 9 or a FEATURE packet for macro 5 was not a fault, so its rows would go nowhere or
       alias another target.
     - low
     - A target out of range is a header fault.
     - top run ``malformed``, whose ``resync`` case sends BANK packets to tiles 9 and 248 and FEATURE packets to
       macros 4 and 254 (``runs/top_coverage.rst``)
   * - D9
     - Whether the beat that carries a length fault is written was left open, so the RTL and model could differ.
     - low
     - The faulty beat writes nothing.
     - top run ``malformed``, whose ``resync`` case has faulty beats that carry new rows for points that its
       queries sit on (``runs/top_coverage.rst``)
   * - D10
     - ``hb_request`` stays high for a cycle after the grant and the top sees it one cycle later still. A top that
       grants again on it waits for a record that is not pending and loses count of beats.
     - medium
     - The top grants a tile again only after it has received beat 2 of the last record it granted.
     - tile run ``protocol``, assertion ``credit_limit`` in every top run
   * - D11
     - In an exchange the waiting entry cannot leave the pool before the hand-back's last beat returns the
       credit, so a full pool has no place for the handed-back record.
     - medium
     - The record waits in the receive register of the tile's link until the waiting entry has moved out.
     - top runs ``workload``, ``virus`` and ``backpressure``, which all make exchanges
   * - D12
     - Neighbours often share a feature macro. If the three reads of a result waited for the previous blend, a
       result would take 7 cycles.
     - medium
     - The three rows are held in registers and the next result's reads overlap the current blend.
     - top run ``workload``, results 4 cycles apart at best
   * - D13
     - The tile's 263 bank pins need 12.6 um of edge at the M5 pitch, more than the 10 um low end of the bank
       channel.
     - low
     - The channel is planned at about 14 um and the pins use M3 and M5.
     - ``make check-floorplan`` of pin sides (``runs/tile_place_first.rst``), the tile's detailed route, clean at
       the bank pins (``runs/tile_route_first.rst``)

   * - D14
     - SRAM chip enables are held off only while ``scan_en`` is high, so the capture cycles of a scan test can
       write the memories from random state.
     - low
     - None in hardware. After a scan test the chip resets the block and loads everything again.
     - none, stated in the integration notes
   * - D15
     - With 64 coarse points the upper tree has one leaf a tile, so a scan-ordered stream sends consecutive
       queries to one tile, whose hand-backs come at most one every 6 cycles in the model and every 7 in the RTL.
       The model gives 6.19 cycles a result against 5.
     - low
     - None in hardware. The rate target is held on the 1,024-point sustained workload. A link on which a tile
       keeps its request raised for its next record gave 4.19 in the model.
     - model's rate estimate (``runs/model_rate_estimate.rst``), no rate run at 64 points
   * - D16
     - Stitching joins each chain's last flop to its scan output and leaves the tie cell and port buffer that held
       the output low, on a net with the port's name. A netlist written from the DEF joins that net to the port,
       so a constant fights the last flop of every chain, which is also a functional register.
     - high
     - The stitching stage removes such cells where they arise, and the tree stage removes every cell that drives
       nothing.
     - the tile's second whole sign-off, with the structure, equivalence, gate-level and power checks passing
       (``runs/tile_signoff_first.rst``)
   * - D17
     - Each top chain went from its ``scan_in`` port on the west edge straight to its first tile chain, up to
       400 um away, against the half cycle that the tile gives its scan inputs. The eastern tiles missed by
       24.6 ps.
     - medium
     - Each chain starts at two top flops beside its scan input and ends at two beside its scan output, within
       80 um of the ports.
     - placed top from -61.7 to +36.0 ps on one global placement (``runs/top_route_scan.rst``),
       ``make check-floorplan`` of the chains' ends
   * - D18
     - The flow constraints timed ``scan_en`` at the core clock with 500 ps outside, so the flow timed a path
       from the port to the SE pins of tile 2 that missed by 244.9 ps at SS, although only shift uses it.
     - medium
     - The flow constraints time ``scan_en`` against the test clock with 3.0 ns outside and still leave it free,
       so the shift paths stay timed at the core clock.
     - placed top on the routed tile, whose worst paths lie elsewhere (``runs/top_place_grid.rst``)
   * - D19
     - The top's grid builder avoided only the tiles' own shapes, so it laid M6 straps between the tile's pins in
       the band and let M5 straps of the spine reach 0.17 um into the south tiles, on tracks of the top's buses.
     - medium
     - M5 and M6 are blocked over every tile while the grid is built, so only M7 to M9 cross the tiles.
     - ``make check-floorplan LEVEL=fpi_top``, which fails on the first grid and passes now
       (``runs/top_place_grid.rst``)
   * - D20
     - With M8 and M9 straps of 1.6 um every 25 um and one feed point a bump, the placed top dropped 33.4 mV on
       VDD on the virus run, three times its share of 11.2 mV, mostly on the path from the bumps to M7 that
       every tile shares.
     - high
     - M8 and M9 pairs of 2.0 um every 6 um, each bump fed over its 16 um pad, and the bump array fixed to the
       die's corner with a bump on every site (11 x 4).
     - estimate on the placed top, 6.6 and 7.5 mV (``runs/ir_top.rst``), IR check of the routed top, 6.75 and
       7.60 mV (``runs/top_signoff_first.rst``, run E)
   * - D21
     - D2's gate on ``m_result_tvalid`` came from the reset register, which drives the tiles from the west
       half, and ``status_error`` at the west end took ``m_result_tready`` from the east edge in one cycle. Both
       paths crossed the die and missed by up to 57.2 ps at placement.
     - medium
     - A copy of the reset register beside the result port gates ``m_result_tvalid``, and the transfer of an
       error result is registered at the port, so ``status_error`` rises two cycles after it.
     - placed top, +158.9 and +162.2 ps (``runs/top_timing_rtl.rst``), top runs ``resets`` and ``malformed``
   * - D22
     - The kit's delay cells fell under the bar on ``*xp*`` cells, so the tile's hold repair strung three BUFx2
       on each ``bank_row`` input. They crowded the bank pins, which stand one track apart, and the detailed
       route left a short between two of them.
     - medium
     - The stages after the tree free the kit's HB delay cells for hold repair.
     - tile routing with no router violation (``runs/tile_route_first.rst``, runs 2 to 4)
   * - D23
     - Macros placed at exact positions leave their pins between routing tracks, so the top's detailed route
       found no access to 4,332 pins of the SRAMs and tiles.
     - high
     - Each macro goes to the nearest position that puts its pins on their tracks, a few tens of nanometres
       away.
     - the top's detailed route (``runs/top_route_first.rst``)
   * - D24
     - Obstructions of the tile's abstract reach its pin edge and touch some pins, so the top's detailed route
       leaves violations at the same pins of every south tile.
     - medium
     - The abstract's obstructions are cut back by the layer's spacing around every pin (commit ``26fc15d``),
       and the pins are 200 nm long (D25).
     - views of the tile (``runs/tile_views_fix.rst``), the top's clean route (``runs/top_route_second.rst``)
   * - D25
     - The tile's M5 pins were 84 nm long. On the south row the top's nearest M6 track crosses them 12 nm from
       their inner end, so every via's landing reaches the tile's own metal beside the pin, and the router gave
       up with about 770 faults at the south tiles' pins and none at the north row's.
     - high
     - Pins of 200 nm, which hold three M6 and four M4 tracks of the top.
     - the top's clean route (``runs/top_route_second.rst``, run C), the tile's sign-off with the longer pins
       (``runs/tile_signoff_second.rst``)
   * - D26
     - The centre's logic filled the open ends of the bank channels of columns 1 and 2 up to the halo, in front
       of 523 pins a bank, and the detailed route found more nets than tracks there.
     - high
     - Global placement keeps the cells to 30% in a strip of 6 um beyond each bank's halo on its pin edge.
     - overflow after global routing from about 470 to 7 edges, detailed route with no violation
       (``runs/top_route_second.rst``)
   * - D27
     - The top's stages after placement read the tile's slow view at the fast corner too, so hold repair at FF
       judged the tile's ports with slow clock-to-output and slow input hold.
     - medium
     - Each corner reads the block's view of that corner.
     - hold at FF in flat timing, +6.9 ps (``runs/top_route_second.rst``), and in the top's sign-off, +7.5 ps
       (``runs/top_signoff_first.rst``, run E)
   * - D28
     - The GDS stream wrote the time of day into the file, so streaming the same layout again gave another file
       under a tile sign-off that the top's levels check ties to its GDS.
     - low
     - The stream writes no time stamps; two streams of the same tile gave equal checksums.
     - ``runs/top_route_second.rst``
   * - D29
     - The stitching put two flops of the top in front of each tile's ``scan_in[2k]``, which the RTL drives from
       the block's ``scan_in[4t+k]``, so 32 of the tiles' 5,860 macro inputs differed from the RTL in the top's
       equivalence and RTL checks.
     - medium
     - Each chain enters its tile from its scan input with no register between and meets the top's own flops
       only after the tile's two chains. The floorplan check fails any other order.
     - the top's ``equiv`` and ``rtl`` checks (``runs/signoff_closure.rst``), the floorplan check and the scan
       shift of the routed top (``runs/top_route_third.rst``)
   * - D30
     - A scan input that enters its tile with no register has half a cycle outside the block and reaches a
       tile whose clock pin leads the top's registers by about 330 ps, so the wire has about 130 ps at SS. From
       the west edge the eastern tiles lie 300 to 450 um away, and global routing missed setup by 203.6 ps.
     - high
     - Each tile's four scan inputs sit on M7 at the die's outer edge across the tile, in line with the pins
       they drive, through one buffer beside each pin that later repair leaves alone. Repair had put those
       buffers beyond the tile's end, where the path still missed by 41.5 ps.
     - setup of the scan inputs in the top's sign-off (``runs/signoff_closure.rst``), run F3 of
       ``runs/top_route_third.rst``
   * - D31
     - The tile abstract's obstruction lay in line with 71 pins 18 or 24 nm past their inner ends, inside the
       end-of-line keep-out (31 nm on M3, 48 nm on M5) of a top wire that ends on the pin, and the routing
       check found 142 markers although the tile has no metal of another net there.
     - medium
     - The windows around each pin reach over the layer's keep-out beyond both pin ends.
     - the top's ``routing`` check (``runs/top_route_third.rst``, ``runs/signoff_closure.rst``)
   * - D32
     - The top's power-virus case searched two leaves of 31 rows for each query, so results left every 7.8
       cycles and the weight unit was busy in 47% of the window, against the specification's busy weight unit.
     - medium
     - A case with one 31-row subtree a query, each octant in its own tile, and a window from the first
       result with the pool full to the last query taken. The bench fails the run below the specification's
       bounds, and a monitor run in ``make bench-assert`` does so for each tile's fetches and contexts.
     - ``runs/virus_load.rst``, power and drop of both levels in ``runs/signoff_closure.rst``
   * - D33
     - The ECO stage copied an unchanged database with its old dates, so make ran the stage again on every
       call.
     - low
     - The copies are dated when they are made.
     - later calls of ``make route-top`` in ``runs/top_route_third.rst``
   * - D34
     - The continuous integration ran its 16 steps one after another and took 27.3 minutes in a fresh clone,
       against the aim of 20.
     - low
     - Three lanes side by side: the top's function checks and mutants, the tile's checks with the model and the
       benches with assertions, and the tile's flow chain up to the top's synthesis.
     - ``bash .ci/run`` in a fresh clone of commit ``ba4b88b`` with an empty HOME, 16 steps passed in 15.8
       minutes (README, section on using the repository)
   * - D35
     - Timing-driven placement drew one register of the query ingress to the spine's centre, where it hung
       alone on a long branch of its unit's gated tree, and its clock arrived 62 ps after the registers' mean at
       SS against the 50 ps that sign-off allows a port register, which also set the block's skew to 101.6 ps.
     - medium
     - The ECO stage takes out a leaf buffer that drives such a register alone and makes the sparse buffers up
       its branch the strongest tree buffer.
     - clocks in the top's sign-off, 26.0 ps, and flat block skew, 85.6 ps (``runs/signoff_closure.rst``,
       run G2)
   * - C1
     - The hold-cell aim rested on a re-order of the chains that the section did not define and the stage did
       not do. On the builder's SLVT tree with the chains stitched by place, 6,638 of 11,505 hops of the top
       crossed between clock gates and 1,415 to 3,042 of them fell below the flow's hold margins, about 6,400 to
       7,700 hold cells on scan inputs.
     - high
     - The clock-tree stage walks each chain's share leaf net by leaf net, nearest first, with a leaf behind
       another gate counted 100 um farther, before any repair. Each chain keeps its flops, segment and tail.
     - run H2 of ``runs/top_clock_tree.rst``: 2,074 hops between leaves against 9,228, hold cells 475 after
       the tree stage and 2,492 after global route
   * - C2
     - The section rejected a lead of the top's registers of 55 ps for its cost to the tiles' paths, but
       setup out of the tiles keeps over +320 ps, dispatch hold at FF about +6 ps, and the binding limit is
       the block's skew, about 90 ps against 100.
     - medium
     - The section gives the bounds with figures. Run H2 tried a lead of 60 ps at the tree stage, about 80 ps
       once routed, and failed the flat timing (D38), so the top's registers are aligned with the tiles' and the
       aim of 400 ps stays missed, with its cause.
     - runs H2 and H3 of ``runs/top_clock_tree.rst``
   * - C3
     - The budget table added figures of two prototypes and cited a record that did not exist. The trunk's
       spread of 223 to 245 ps came from register taps on its column nodes, and the FF lead was 7 ps, not 20.
     - medium
     - The table holds the figures of run H2, the whole structure built once, and its record exists.
     - ``runs/top_clock_tree.rst``
   * - C4
     - Seven trunk buffers stood in banks or their halos (the column 0 node inside ``g_bank[0]``), so
       legalization would move them 6 to 9 um.
     - low
     - Column nodes stand in the channel between their column's banks, feed repeaters move along the centre
       line to the nearest free place, and the stage stops if legalization moves a trunk buffer over 10 um.
     - run H2, in which every trunk buffer stayed within the bound
   * - C5
     - The SRAMs' offset of 50 ps held at SS only (about 30 ps at FF), the stage took any net within 25 ps,
       and the bank fetch budget left out the clock skew of the request.
     - low
     - Each SRAM tap is timed at both corners against an aim scaled to each, with delay cells, and kept within
       12 ps. The fetch budget has a row for the clocks' offset.
     - run H2: SRAM clock pins -16 to +6 ps from the aim at SS and -3 to +7 ps at FF
   * - C6
     - The section gave no rules for checking the structure: the lead and its tolerance, the hold margins,
       the clock power and the SLVT share.
     - low
     - A closing paragraph lists each rule and the check that holds it.
     - the specification's section "Clock tree of the top"
   * - C7
     - The scan-input text still said that the tile's pin led the top's registers by 330 ps, leaving the wire
       130 ps.
     - low
     - About 170 ps and 290 ps, in the specification and the settings.
     - the specification's section "Clocks, modes and test"
   * - D36
     - The router's design repair buffered every net into a tile or over one for sharper edges, which no
       sign-off limit asks for: 31,027 buffers in the timing-driven placement and 25,043 on 22,626 nets at
       global route, most of the top's 109,405 cells.
     - medium
     - The router's noise cures are off for the top.
     - runs H0 and H1 of ``runs/top_place_repair.rst``: placed cells 79,688 to 58,244, global-route buffers
       25,043 to 133
   * - D37
     - The feature macros stand over 120 um from any net of the register tree early enough for their aim. A tap
       there with a long wire was 40 to 60 ps late at SS, and one from the trunk with a long wire was early at
       SS and 35 to 65 ps late at FF, because wires take the same time at both corners.
     - medium
     - A chain of trunk buffers from the trunk's centre ends in a tap beside each pair of feature macros.
     - run H2: the feature macros -16 ps from the aim at SS and +5 ps at FF
   * - D38
     - With the top's registers about 80 ps ahead of the tiles' once routed, the flat timing failed: the skew
       across the block, read from the latest and earliest arrivals with their derates, was 126.7 ps at SS, and
       the port budgets, which count from the mean arrival over every register of the block when it is timed
       flat, moved about 60 ps later, so rst_n missed setup by 50.5 ps and the result outputs hold by 23.2 ps.
       The top's own timing, whose mean covers its own registers, met both.
     - high
     - The top's registers are aligned with the tiles' once routed, the stage aiming 20 ps later on placement
       wires to allow for the trunk's routed wires.
     - flat timing of run H3 (``runs/top_clock_tree.rst``)
   * - D39
     - The re-order followed each chain through buffers and inverters only, and placement had put two clock
       inverters (CKINVDCx16) in front of four chains' tail flops. The stage took the last two flops of those
       shares for the tail, so in run H3 chains 3, 16, 18 and 25 broke after 445 of their 447 flops of the top.
     - high
     - The re-order passes clock inverters too, and the stage stops if a chain does not reach its scan output or
       holds another count of flops after the re-order than before.
     - the clock-tree stage's check and the scan shift of the release run
   * - D40
     - Release 1.1's first build drew 18.24 mW in the top's own cells against the job's aim of 18.0. Its 47 delay
       cells and 12 SRAM buffers (BUFx4f, BUFx12f) drew 0.38 mW, and 2,222 flops that repair had sized up or set
       to LVT or SLVT drew about 1.2 mW, where the smallest RVT scan flop draws about a third as much.
     - medium
     - HB1xp67 delay cells and BUFx6f SRAM buffers, and the global-route stage gives back each such flop where its
       paths keep 45 ps of setup at SS on the global routes and their hold slack. At 30 ps the routed setup
       fell to +15.3 ps (run K2), under release 1.0's +16.6 ps, so the margin is a figure of two runs.
     - runs K0 to K3 (``runs/top_power_latency.rst``) and the release run
   * - E1
     - Two contexts have finished, and a grant in A is followed by ``hb_accept`` in A+4, the cycle of beat 2, with
       ``hb_request`` low. Release 1.1 ignores that pulse, the ECO tile would start a record that a release 1.1
       testbench never granted.
     - high
     - Release 1.1's tile testbench holds ``hb_accept`` low from a grant until it has checked beat 2, so it never
       raises it in A+1 to A+4. The ECO tile counts a grant in A+4 only when a context waits, and a grant in A+1
       to A+3 or in the cycle after a follow-up is a protocol error, which the tile bench's ``spacing`` run checks.
     - release 1.1's tile testbench as an extra bench of the ECO's tile configuration, with the RTL's assertions
       (``make eco-bench-assert``)
   * - E2
     - The section gave 0.7 cycles a result of margin on the 64-point set. With the RTL 0.40 slower than the model
       on the sustained workload, 4.31 in the model leaves about 0.3.
     - medium
     - The text gives the margin from the model's figure for the final link (4.38) and the RTL's offset, and the
       ECO's ``rates`` run measures the RTL.
     - top run ``rates``, goal ``n64_cycles_per_result_at_8_contexts``
   * - E3
     - The forced dispatch is picked in A+4 and frees its entry at the end of A+4, the edge before the exchanged
       record's beat 2 is in the port register, not two cycles before as the section said.
     - medium
     - The text states that the pick frees the entry at its own edge and that the take reads the current free
       entries. An assertion reports a record with a follow-up behind it that is not taken at once.
     - top run ``handbacks`` with the RTL's assertions
   * - E4
     - The pool is full and one entry waits for tile t. In the cycle in which the round-robin picks it, an exchange
       grant for tile t still counts on it. The section did not say which way this resolves, and "Requests that
       meet" lacked the ECO's collisions.
     - medium
     - The link control reads the pick from its register a cycle later, so the pick settles that exchange and
       returns no spare, as in release 1.1. The interface document lists the follow-up against a normal grant, the
       forced dispatch against the round-robin's pick, and this case.
     - top runs ``handbacks`` and ``backpressure`` with the pool's waiting-count assertion
   * - E5
     - The section asked for a query accepted, and a record finished, in the first cycle after a reset, but
       ``s_query_tready`` stays low until a COMMIT and a reset frees every context.
     - low
     - The reset case is the first query after the next COMMIT, accepted in the first cycle in which
       ``s_query_tready`` is high, and its hand-back.
     - top run ``handbacks``
   * - E6
     - After a follow-up grant in A+4 the tile's ``hb_request`` is high in A+5, and the text allowed a second grant
       there without saying what the tile does with it.
     - low
     - A grant in the cycle after a follow-up grant is a protocol error, which the tile bench checks.
     - tile run ``spacing``
   * - E7
     - The first RTL patch flagged a further record on ``hb_first`` while ``hb_valid`` was low. Release 1.1's tile
       testbench fails any cycle with ``hb_first`` or ``hb_data`` not 0 outside a beat, so all 12 of its runs
       failed.
     - high
     - The top grants the follow-up in A+4 without the flag, and reads ``hb_request`` of A+5, which the tile
       raises only if it has taken the grant. A void follow-up returns its spare entry or exchange. The tile then
       changes only ``request_seen`` and keeps release 1.1's outputs.
     - release 1.1's tile testbench on the patched RTL, 12 of 12 runs, and top run ``handbacks``
   * - G1
     - The table gives the top's input ports about 354 ps (load, reset, scan), 454 ps (query) and 404 ps (result
       ready) inside the block after 30 ps of uncertainty and 5% of one 490 ps latency. An input delay counts from
       the reference register's arrival, which the timer takes late, while the port register's arrival is taken
       early and no common clock path is credited, so the derates alone cost about 49 ps, and the port register's
       distance from the mean comes on top. Release 1.2's top at 0.909 ns (flow extraction) loses 82.0 ps to the
       clock from ``s_load_tvalid`` to ``u_stream_arbiter.s_load_tready`` (reference 539.3 ps late, register
       457.3 ps early) and misses by 25.7 ps. ``rst_n`` to ``u_result_path.port_rst_n`` misses by 31.5 ps with
       88.7 ps of clock and 284.8 ps across the die, and ``m_result_tready`` to ``u_result_path.u_egress.count[1]``
       by 27.3 ps with 85.7 ps of clock. In the tile, ``hb_accept`` loses 43.9 ps to the clock against the 11 ps
       that the tile's row implies, though every tile port keeps 105 ps or more.
     - high
     - The table counts the derate on both latencies for input ports, which leaves about 330, 430 and 380 ps, and
       names the input port registers as a class to read. The plan clocks those registers later where their
       outputs have room (``port_rst_n`` drives ``m_result_tvalid`` with +48.5 ps, ``s_load_tready`` its port with
       +131.8 ps) and gives back hold cells that their hold slack does not need.
     - sign-off of ``fpi_top_1100`` (port budgets) and flat timing of the grade
   * - G2
     - The section has the prune compare and the resume walker's cycle 5 meet 879 ps with the flops'
       clock-to-output and setup, which leaves out the clock skew and derates. Release 1.2's tile at 0.909 ns
       misses from ``u_contexts.g_context[7].u_context.best2[11]`` through the compare and the grant to
       ``u_fetch.bank_addr[1]`` by 40.4 ps, with 888.7 ps from clock to setup and 30.7 ps of clock (launch
       251.5 ps late, capture 209.6 ps early, 11.2 ps credited). At the top, ``u_resume_walker.product_third[0]``
       to ``choose_qualify[4]`` takes 874.0 ps, inside the 879 ps, and still misses by 29.3 ps with 34.4 ps of
       clock. Neither class is among those that the plan reads first.
     - high
     - The budget is 909 ps less 30 ps of uncertainty and about 35 ps of clock, about 845 ps from clock to setup.
       ``u_fetch.bank_addr`` and ``u_resume_walker.choose_qualify`` join the merge and the lanes as the first
       classes to read after placement. An RTL change recorded for a later release keeps the decision in one
       cycle, as the requirements fix it.
     - the grade tile's trial placement, sign-off of ``fpi_tile_1100`` and ``fpi_top_1100``
   * - G3
     - The gate lets a level go on to its clock tree with placed slack down to -45 ps, timed with ideal clocks,
       but both levels lost slack after placement. The rebuilt release 1.1 tile went from +41.4 ps placed to
       +27.6 ps routed and its top from +45.5 to +19.7 ps (flow figures at 1.0 GHz). Timed with ideal clocks,
       release 1.2's routed top at 0.909 ns shows ``rst_n`` to ``port_rst_n`` at +49.8 ps, ``s_load_tready`` at
       +44.6 ps, ``count[1]`` at +49.9 ps and the resume walker's prune test at +11.0 ps, which miss by 31.5,
       25.7, 27.3 and 29.3 ps once the clock is propagated. A level at the gate would end about 59 ps (tile) to
       71 ps (top) short, and no recorded run gained more than about 3 ps between placement and route.
     - high
     - The gate asks for placed slack with ideal clocks of at least the loss seen from placement to route, about
       +15 ps in the tile and +30 ps at the top, and times input ports with the derate of both latencies. It is
       read again after the clock-tree stage, where the port and skew losses appear.
     - the grade tile's and top's trial placements and clock-tree stages, with their figures in the run record
   * - G4
     - The plan spends SLVT cells on the missing paths but does not say how much they miss or what else can
       close them. At 0.909 ns release 1.2 misses by 63.4 ps in the tile (flow extraction, about 45.8 ps at
       sign-off, 23 endpoints, -781 ps in total), by 65.0 ps at the top (about 52.9 ps at sign-off, 527
       endpoints, -12,818 ps) and by 65.0 ps flat (-18,973 ps). The tile's worst path, ``lane_context[3][1]`` to
       ``u_merge.ahead_q[1][7]``, has 22 of its 28 cells SLVT already, and the other six (276 ps) would gain
       about 60 ps as SLVT, while 36.5 ps of its loss is the clock (launch 251.6 ps late, capture 203.9 ps
       early). The top's worst path, ``g_link[7].u_handback.beat_first`` to
       ``u_pool.g_entry[10].u_entry.coords[3]``, carries four hold cells (114.2 ps) although its endpoint keeps
       +104.8 ps of hold at FF and +265.9 ps at SS. The load and result-ready port paths carry 139.3 and 61.0 ps
       of hold cells.
     - medium
     - The plan gives each level's miss and its sources: hold cells given back after every hold repair where the
       hold slack allows, useful skew at the merge's capture registers and the top's input port registers, and
       SLVT cells for the rest. The aims leave room (release 1.2 has 4.5% SLVT cells in the tile and 11.4% at
       the top).
     - the grade's trial placements and sign-off of ``fpi_tile_1100`` and ``fpi_top_1100``
   * - G5
     - A scan input runs from the top's port into the tile with no register between, but the tile's constraint
       gives it 454.5 ps inside with a minimum delay of 0 at the pin, while the top gives the port 500 ps
       outside and spends about 130 ps from the port to the pin. Release 1.2's layouts at 0.909 ns miss in flat
       timing from ``scan_in[3]`` to ``u_tile0/u_fetch.row[209]`` by 11.4 ps (9 endpoints), whose path holds
       three of the tile's hold cells (147.2 ps), and at the top with the tile's view by 16.7 ps. The flat hold
       of the scan hops into the tiles is +35.2 ps at FF.
     - medium
     - The tile's scan inputs take the top's figures: 500 ps plus the top's port-to-pin delay outside, and the
       top's earliest arrival at the pin at FF as the minimum, so that the tile's hold repair adds fewer cells.
       The section's scan-port row names this path.
     - flat timing of the grade and sign-off of ``fpi_top_1100``
   * - G6
     - The section leaves about 664 ps for the feature macros' read data with 25 ps of OCV and a 50 ps lead. In
       release 1.2's top, macro 0 is clocked 13.7 ps ahead of ``u_result_path.u_store.g_row[1].row_data[254]``
       at nominal (485.3 ps late against 452.1 ps early), and the derates less the 8.6 ps credited cost 38.3 ps,
       which leaves about 614 ps. The path still meets with +325.3 ps at 0.909 ns.
     - low
     - About 614 ps, from the lead over the capturing registers and the derates on both clock paths.
     - sign-off of ``fpi_top_1100``
   * - G7
     - The section says that release 1.2 would run at about 1.05 GHz, but its flat timing left +26.0 ps (run
       M3), a period of 974 ps or about 1.03 GHz, and at 0.909 ns the flat timing misses by 65.0 ps, more than
       the tile's 45.8 ps.
     - low
     - About 1.03 GHz, set by the flat timing.
     - the specification's section on the grade
   * - G8
     - The plan calls 11.4% the SLVT share of the top's clock trees, but 11.4% is every SLVT cell of release
       1.2's top (7,389 of 65,003), of which about 1,200 are clock buffers, so the top's aim of 22% would allow
       about 10% of cells for the repairs, not 22% on top of the trees.
     - low
     - The aim reads 22% of all the top's cells, with 11.4% taken in release 1.2.
     - ``make targets`` on the grade's top
   * - F1
     - A FEATURE packet of one row for point p ends a frame, and its payload beat is taken in cycle n, then COMMIT
       in n+2, and ``rst_n`` is low at the edge that ends n+2 or n+3. After NOP, BEGIN and COMMIT a query at p
       blends p's old row. The top's reset cleared the valid bits of the load bus stages, so FEATURE rows taken
       1 to 3 cycles before cycle a, TREE beats 1 cycle before it and BANK rows of tiles c and c+4 up to c
       cycles before it were lost.
     - high
     - The stages keep their valid bits through a reset, and the load unit decodes no beat while the top is in
       reset, so only the beat of cycle a is dropped.
     - top run ``load_reset`` of ``fpi_top_reset_tb``, which fails on release 1.2's RTL
   * - F2
     - Queries offered in every cycle to a tree whose upper leaves all belong to one tile, or near one coarse
       point: a query waits until the stream ends, passed by up to 396 of 400 later queries. The tile offered the
       lowest finished context while its dispatch receiver fills the lowest free one, and the pool's one
       round-robin pointer over all entries moved with every tile's dispatches.
     - medium
     - The tile hands back the first finished context after the one that it handed back last, and each tile has a
       round-robin pointer of its own over the pool entries that wait for it.
     - top runs ``one_tile`` and ``one_point`` of ``fpi_top_wait_tb`` and tile run ``handback_order`` of
       ``fpi_tile_wait_tb``, which bound every wait and fail on release 1.2's RTL
   * - F3
     - Scan shift with random scan and stream inputs and a reset at its end: ``waiting_count`` fails in the second
       shift cycle, and ``follow_take`` later. ``scan_en`` opens every clock gate, so the registers that an
       assertion compares drift apart in a legal mode.
     - low
     - Every assertion is off in reset and while ``scan_en`` is high.
     - top run ``shift`` of ``fpi_top_reset_tb`` with the assertions on (``make bench-assert``)
   * - F4
     - A top that raises ``hb_accept`` in cycle A+2 of a grant breaks the link, and no simulation saw it, because
       the tile's check had been dropped after it fired on the random state of gate-level runs before the first
       reset.
     - low
     - The assertion ``grant_spacing`` in the tile's transmitter, armed by the tile's first reset.
     - the controls of ``fpi_tile_grant_spacing_tb`` in ``make bench-assert``, each of which the assertion must
       stop, and the top's gate-level runs of sign-off
