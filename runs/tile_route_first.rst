First routing of the tile
=========================

The tile was taken from its legalized placement to GDS through the new stages ``cts``,
``global_route``, ``detail_route``, ``antenna``, ``fill`` and ``final`` with::

   make route-tile

which also writes the GDS and the views. From the placement this takes about 4 minutes with 4
threads. Every stage after the tree times SS and FF in one session with the flow constraints, in
which ``scan_en`` is free, and repairs setup with a 10 ps margin and hold with a 10 ps margin at both
corners. Three runs decided something. Runs 1 and 2 used the tile RTL of the morning, and run 3 the
RTL of commit ``fee273d``.

Hold buffers and a short among the bank pins
--------------------------------------------

In run 1 the hold repair after the tree found 698 endpoints and inserted 1,267 BUFx2, and global
routing added 365 more. Detailed routing ended with one violation that its last iterations did not
clear, and the final stage's extraction stopped on it::

   violation type: Short
      srcs: net:bank_row[127] net:bank_row[232]
      bbox = (53.7120, 65.7070) - (53.7300, 65.7770) on Layer M3
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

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

Every run left one to three gcell edges over their derated capacity, all at the bank pin group::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   comment: capacity:24 usage:25 congestion:1
   bbox = (51.8700, 64.9800) - (52.4400, 65.8800) on Layer -

The physical tracks under them are free, and detailed routing was started on that basis and finished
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

M6 band, fill and views
-----------------------

The final stage counts the signal wires on M6 above the band's lower edge in the DEF and found none.
The layout picture ``fpi_tile_route.png`` shows the M6 wires (light blue) stopping at the band, which
takes the top third of the tile. Every row is filled with fillers of the threshold beside them, and
the taps stay.

The views are written from the final layout, each corner in its own session: ``SS.lib``, ``TT.lib``
and ``FF.lib`` from extracted wires, a SPEF for each corner, the netlist and ``abstract.lef``. The
abstract has its VDD and VSS pins on the M6 straps and no obstruction of its own inside the band,
except where the abstract's merging of shapes joins the wires below the band with the first strap
in it, up to 0.86 um above the band's lower edge. The kit has one set of extraction rules, so the
three SPEF files are equal.

Open
----

DRC and LVS were not run. The power and IR checks wait for the tile bench's virus run. The overflow
above stays until the bank pins are spread.
