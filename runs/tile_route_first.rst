First routing of the tile
=========================

The tile was taken from its legalized placement to GDS through the new stages ``cts``,
``global_route``, ``detail_route``, ``antenna``, ``fill`` and ``final`` with::

   make route-tile

which also writes the GDS and the views. From the placement this takes about 4 minutes with 4
threads. Every stage after the tree times SS and FF in one session with the flow constraints, in
which ``scan_en`` is free, and repairs setup with a 10 ps margin and hold with a 10 ps margin at both
corners (15 ps at global routing from run 4 on). Four runs decided something. Runs 1 and 2 used an
earlier tile RTL, and runs 3 and 4 the RTL of commit ``fee273d``.

Hold buffers and a short among the bank pins
--------------------------------------------

In run 1 the hold repair after the tree found 698 endpoints and inserted 1,267 BUFx2, and global
routing added 365 more. Detailed routing ended with one violation that its last iterations did not
clear, and the final stage's extraction refused the layout for the two nets that touch::

   violation type: Short
      srcs: net:bank_row[127] net:bank_row[232]
      bbox = (53.7120, 65.7070) - (53.7300, 65.7770) on Layer M3

The inputs' budget leaves no minimum delay outside the tile, so each input that goes straight into a
register needs about 35 ps of delay at FF, for example::

   Startpoint: bank_row[165] (input port clocked by core_clk)
   Endpoint: u_fetch.row[165]$_DFF_P_
      109.5  109.5   clock network delay (propagated)
       15.8  130.5 v hold3213/Y (BUFx2_ASAP7_75t_R)
       11.4  141.9 v hold3214/Y (BUFx2_ASAP7_75t_R)
       11.5  153.4 v hold3215/Y (BUFx2_ASAP7_75t_R)
      127.5  127.5   clock network delay (propagated)
        9.9   slack (MET)

The kit's delay cells (HB1xp67 to HB4xp67) fall under the bar on ``*xp*`` cells, so the repair strung
three BUFx2 on each of the 256 row inputs. They crowd the 263 bank pins, which stand one track apart
within 14 um of the north edge, and the router could not finish there.

The stages after the tree now free the HB cells. Run 2 needed 851 delay cells after the tree and 542
after global routing, and detailed routing ended clean after six iterations.

========================================  ===============  ===============
after detailed routing                    run 1 (BUFx2)    run 2 (HB)
========================================  ===============  ===============
hold cells after the tree                 1,267            851
hold cells after global routing           365              542
cell area (um2)                           3,990            3,934
router violations                         1 (short)        0
SS setup WNS (ps)                         +30.5            +32.6
FF hold WNS (ps)                          +6.5             +7.5
register skew at SS (ps)                  23.6             25.1
========================================  ===============  ===============

Global routing overflow
-----------------------

Runs 1 to 3 left one to three gcell edges over their derated capacity, by one track each, all at the
bank pin group. The congestion report of run 2 gives, for example::

   violation type: Horizontal congestion
      comment: capacity:24 usage:25 congestion:1
      bbox = (51.8700, 64.9800) - (52.4400, 65.8800) on Layer -

The router reported free tracks under every one of them, so detailed routing was started and finished
clean. The overflow comes from the pin pitch of one track. Spreading the bank pins over two tracks
would remove it, which is a change of the floorplan.

Sign-off of run 2
-----------------

``signoff run signoff/fpi_tile.toml --only slack,electrical,clocks,placement,routing,antenna,grid -D
build=FOLDER`` took 12 minutes::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  routing      6 of 6 items passed, 296 s
   FAIL  electrical   12 of 13 items passed, 352 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3], scan_out[4]
   PASS  slack        30 of 30 items passed, 354 s
   PASS  clocks       10 of 10 items passed, 722 s

Stitching joins each chain's last flop to its scan output. Where that flop's output also feeds logic,
the placement's repair leaves the net as it is, and the port meets the flop. The tree stage now puts a
BUFx2 on every output whose driver is not a buffer or an inverter.

Sign-off read +42.5 ps of setup at SS and +8.1 ps of hold at FF, 10 ps and 0.6 ps better than the
flow's own extracted figures. The registers' clock arrivals spread over 23.3 ps, the port registers
lie within 7.3 ps of the mean, and the worst clock slew at TT is 31.5 ps.

Sign-off of run 3
-----------------

Run 3 took the newer RTL with the port buffers (one was needed, on ``scan_out[3]``). The same checks
took 15 minutes on a loaded machine, and every one passed::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  routing      6 of 6 items passed, 448 s
   PASS  electrical   13 of 13 items passed, 497 s
   PASS  slack        30 of 30 items passed, 498 s
   PASS  clocks       10 of 10 items passed, 834 s

==========================================  ==========  ==========
figure                                      run 2       run 3
==========================================  ==========  ==========
setup WNS, func at SS (ps)                  +42.5       +34.8
hold WNS at FF, func and shift (ps)         +8.1        +6.9
clock skew over all registers (ps)          23.3        27.7
port registers from the mean arrival (ps)   7.3         8.3
clock slew at TT (ps)                       31.5        33.0
mean clock latency at SS (ps)               211         221
cell area without fill (um2)                3,909.8     3,914.1
placed cells without fill and taps          23,362      23,322
router violations                           0           0
signal wire (um)                            123,992     120,079
==========================================  ==========  ==========

The die is 98.82 x 65.88 um at 62.2% utilization. Hold at FF ends under the repair's 10 ps margin,
because the last repair runs on global routes (+10.4 ps there), and the extracted wires of the
detailed route take 3 to 4 ps of it.

Run 4: dead scan-output cells and a higher hold aim at global routing
----------------------------------------------------------------------

Run 4 took the same RTL as run 3 with two changes. The tree stage removes the nine cells that drive
nothing, which ``tile_route_power.rst`` traces to the stitching of the scan outputs. Global routing's
hold repair, which is the last one, aims at 15 ps in place of 10, because the detailed route's
extracted wires had taken 3 to 4 ps of the margin at FF. It needed 1,148 more delay cells on 748
endpoints, and the overflow at the bank pins rose to five edges, all with free tracks. The same
sign-off checks passed again:

==========================================  ==========  ==========
figure                                      run 3       run 4
==========================================  ==========  ==========
setup WNS, func at SS (ps)                  +34.8       +36.1
hold WNS at FF, func and shift (ps)         +6.9        +10.6
clock skew over all registers (ps)          27.7        27.5
port registers from the mean arrival (ps)   8.3         9.2
clock slew at TT (ps)                       33.0        32.3
cell area without fill (um2)                3,914.1     3,952.2
placed cells without fill and taps          23,322      23,980
signal wire (um)                            120,079     120,930
==========================================  ==========  ==========

Of the clock's wire, the 40 trunk nets above the leaf buffers run 88% on M5 and M6. The 255 leaf nets
to the registers, 88% of the clock's 9,800 um, run mostly on M3 and M4, because the routing layers set
for clocks bind only nets that reach no register. ``scan_en`` reaches its 5,585 SE pins (the scan flops
and the 56 clock gates) through a tree of 306 buffers in ten levels.

M6 band, fill and views
-----------------------

The final stage counts the signal wires on M6 above the band's lower edge in the DEF and found none.
The layout picture ``fpi_tile_route.png`` shows the M6 wires (light blue) stopping at the band, which
takes the top third of the tile. Every row is filled with fillers of the threshold beside them, and
the taps stay.

The views are written from the final layout, each corner in its own session: ``SS.lib``, ``TT.lib``
and ``FF.lib`` from extracted wires, a SPEF for each corner, the netlist and ``abstract.lef``. The
abstract has its VDD and VSS pins on the M6 straps and no obstruction inside the band beyond the
strap pairs, except where the abstract's merging of shapes joins the wires below the band with the
first pair in it. Over part of the width this closes the 0.19 um (three M6 tracks) between the band's
lower edge and that pair. The kit has one set of extraction rules, so the
three SPEF files are equal.

Open
----

DRC and LVS were not run. Power and drop are in ``tile_route_power.rst``. The overflow above stays
until the bank pins are spread.
