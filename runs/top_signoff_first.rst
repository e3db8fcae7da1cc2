First whole sign-off of the top
===============================

Two whole runs of ``signoff run signoff/fpi_top.toml --record`` were made this session, one at a time, each
in an export of its commit with its own build folder. Both read the tile's sign-off run 5
(``runs/tile_signoff_second.rst``), whose GDS the top merges, for the ``levels`` check.

* Run C, on the first clean route (``runs/top_route_second.rst``, run C; layout of commit ``1250288``, GDS of
  ``983ec08``), with an empty pending list (commit ``87fc58a``). It was started twice: the first start at 4
  cores ran the DRC windows one or two at a time, so it was stopped after 20 minutes and started again at 14
  cores. The second start was stopped after 72 minutes, with every check but ``clocks``, ``sdc``,
  ``constrained``, ``exceptions``, ``levels`` and ``record`` done, because its failures were known and the
  mended layout (run E) was waiting. It wrote no ``report.json`` and no record.
* Run E, on run C's layout after the ECO stage of commit ``69f7cba`` (one input buffer, below), with the
  pending list of commit ``b2b703e``. Its figures are in ``runs/signoff.csv``.

Run C
-----

::

   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  bench        13 of 13 items passed, 149 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  coverage     4 of 4 items passed, 279 s
   PASS  crossings    2 of 2 items passed, 293 s
   OPEN  equiv        5 of 6 items passed, 742 s
   PASS  gatesim      20 of 20 items passed, 933 s
   PASS  grid         7 of 7 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1227 s
   FAIL  electrical   12 of 13 items passed, 1562 s
   PASS  parasitics   3 of 3 items passed, 1571 s
   PASS  slack        36 of 36 items passed, 1586 s
   PASS  corners      11 of 11 items passed, 1598 s
   FAIL  rtl          4 of 6 items passed, 1658 s
   PASS  lvs          7 of 7 items passed, 1781 s
   PASS  macros       15 of 15 items passed, 1874 s
   PASS  power        3 of 3 items passed, 2185 s
   PASS  ir           2 of 2 items passed, 3024 s
   PASS  drc          3 of 3 items passed, 3525 s
   FAIL  routing      5 of 7 items passed, 4344 s

``slack`` passed all 36 items, ``min_period`` on the eight tiles among them, whose views now state the
registers' own period (971 ps before the pins changed). Four failures were found:

1. ``equiv`` and ``rtl``, item ``macros``::

      fail macros: 32 of 5860 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0],
           u_tile7/scan_in[2], u_tile7/scan_in[4], u_tile7/scan_in[6], u_tile6/scan_in[0] and 27 more

   In the RTL each tile's scan inputs 0, 2, 4 and 6 come from the top's ``scan_in`` ports; stitching puts
   the top's chain flops in front of them. Those ports are listed under ``[[inserted]]``, but the
   configuration takes only top ports there: a scratch run with ``u_tile*/scan_in*`` added stopped with
   ``[[inserted]] ports: u_tile*/scan_in* matches no port of the final netlist``. With ``scan_en`` held
   at 0 the tile ignores its scan inputs, which the tile's own ``equiv`` shows (its scan ports inserted),
   and the scan shift simulation of the routed netlist checks every one of these joins. Both items stand in
   ``signoff/pending`` as tool items.
2. ``rtl``, item ``registers``::

      error registers: 1122 of 14305 registers' next states are undecided, with differences elsewhere:
            g_link[0].u_dispatch.disp_data[46], ... and 1117 more

   The check rests undecided registers on random runs only where nothing else differs, so the 32 scan
   inputs above turn them into an error. ``equiv`` proves every register of the final netlist equal to the
   synthesized one, and ``gatesim`` passes the bench on the final netlist from three random starts and from
   all ones. Listed as a tool item.
3. ``electrical``, item ``port_buffers``::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: m_result_tready

   Synthesis left ``m_result_tready`` on an AND gate beside the result port. A first mend buffered it
   before the clock tree and laid the top out again from there (run D): the fault was gone, but the
   detailed route then left two end-of-line faults at the north tiles' ``hb_request`` pins, which routing
   those nets again, with their neighbours too, did not clear. The ECO stage now buffers such an input on
   the routed layout (commit ``69f7cba``), which is run E.
4. ``routing``, items ``rules/Lef58EolKeepOut/M3`` and ``M5``::

      fail rules/Lef58EolKeepOut/M3: 90 ...: _014308_ and inst:u_tile1 at 193.104 65.671 um, ...
      fail rules/Lef58EolKeepOut/M5: 52 ...: _014348_ and inst:u_tile1 at 151.200 65.668 um, ...

   The check's own run of the router's rules finds end-of-line keep-out markers between the top's wires
   and the tile's obstructions at the inner end of a pin, two for each of 71 pins, on both rows (the
   detailed router counted none). The tile abstract shows as obstruction the tile's own wire that leaves
   each pin inward, cut back only by the layer's spacing. ``drc`` on the merged GDS, where that wire is the
   pin's own net, passes. The fix is to give those same-net shapes to the pins in the abstract, which changes
   the tile's views and lays the top out again; it stands in ``signoff/pending`` with the counts.

Static drop of run C, from the check's own logs (``ir/VDD.log``, ``ir/VSS.log``), at the virus run's power, which its log gives as
151 mW: VDD 6.75 mV (0.96%), VSS 7.60 mV (1.09%), against the top's
share of 1.6%.

Run E
-----

Run E took 79.2 minutes at ``-j 14``::

   OPEN  equiv        5 of 6 items passed, 766 s
   PASS  gatesim      20 of 20 items passed, 986 s
   PASS  electrical   13 of 13 items passed, 1592 s
   PASS  slack        36 of 36 items passed, 1614 s
   OPEN  rtl          4 of 6 items passed, 1640 s
   PASS  power        3 of 3 items passed, 2196 s
   PASS  ir           2 of 2 items passed, 3119 s
   PASS  drc          3 of 3 items passed, 3282 s
   OPEN  routing      5 of 7 items passed, 4026 s
   PASS  clocks       10 of 10 items passed, 4734 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN fpi_top (not signed off): 26 passed; open: equiv, rtl, routing; not applicable: frozen, antenna, rebuilt, faults, record

The open items are the four rows of ``signoff/pending``, with the same figures as run C (32 macro inputs, 1,122
undecided registers, 90 and 52 markers). Items of run E (from its ``report.json``)::

   slack   setup/func/SS     0.02232 ns (at least 0), s_load_tvalid to u_stream_arbiter.s_load_tready$_SDFF_PP0_/D
   slack   hold/func/SS      0.015171 ns (at least 0), s_query_tdata[23] to u_query_ingress.coords[23]$_DFF_P_/D
   slack   min_period/func/SS 0.027637 ns (at least 0), u_tile0/clk
   clocks  port_skew/func/SS/core_clk 0.028714 ns (at most 0.05) ... 0 of 604 port registers over
   clocks  slew/func/TT      32.025 ps (at most 60), u_upper_tree.g_node[46].split[8]$_DFF_P_/CLK
   ir      drop/VDD          0.964 % (at most 1.6), 6.75 mV at u_tile2 (268.728, 31.137)
   ir      drop/VSS          1.0861 % (at most 1.6), 7.6 mV at u_tile7 (378.306, 191.187)
   power   total             151.3 mW on the run test=virus, mode func, corner TT
   levels  fpi_tile          build/signoff/fpi_tile/report.json says PASS
   lvs     opens             0 of 113133 nets open

=====================================  ==============
figure of run E                        value
=====================================  ==============
setup WNS, func at SS / TT / FF        +22.3 / +141.8 / +195.0 ps
hold WNS, func and shift, at FF        +7.5 ps
min_period slack on the tiles, SS      +27.6 ps
clock skew over the top's registers    70.9 ps
port registers from the mean arrival   28.7 ps
mean clock latency at SS               580.5 ps
clock slew at TT                       32.0 ps
power on the virus run, TT             151.3 mW (136.9 mW of it in the tiles and SRAMs)
static drop, VDD / VSS                 0.96% / 1.09% (limit 1.6%)
DRC violations judged                  0 (249 of 1,242 windows)
mutants caught, all and control        90% and 100%
placed cells, without fill and taps    106,726
cell area (um2), without macros        14,010.8
utilization                            75.4%
signal wire (um)                       1,149,219
cells of both levels                   213,212
=====================================  ==============

The clock skew figure counts only the top's registers; across the block, with the tiles' registers, flat timing
gives 72.6 ps at SS (``runs/top_route_second.rst``). The IR maps of both rails are ``ir_top_vdd_signoff.png``
and ``ir_top_vss_signoff.png``, drawn by ``scripts/ir_map.py`` from the run's ``ir/NET.voltage.csv`` with the
bump table's feed points marked; the tile's, from its run 5, are ``ir_tile_vdd_signoff.png`` and
``ir_tile_vss_signoff.png``. ``runs/signoff.csv`` holds run E's figures, written by ``--record``.

What remains open
-----------------

* The abstract's obstructions at the inner ends of the tile's pins (``routing``): the tile's own wire that leaves
  each pin inward is to be given to the pin in the abstract, after which the top is laid out again.
* The two tool items of ``equiv`` and ``rtl`` on the rewired tile scan inputs, and the undecided registers that
  ``rtl`` reports while those differ. No own equivalence run of the top stands in for them.
