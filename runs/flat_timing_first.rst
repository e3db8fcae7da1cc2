First flat timing and target check
==================================

The block was timed flat for the first time at commit ``200d7b0`` with::

   make flat-timing FLAT_TOP_DB=build/top_place/real/place/layout.odb
   make targets FLAT_TOP_DB=build/top_place/real/place/layout.odb

Neither level had a final database yet. The tile was the legalized placement that ``make place-tile``
left in ``build/impl/fpi_tile/place``. The top was the legalized placement of the top's work in progress,
which holds ``u_tile0`` to ``u_tile7`` as macros of the same tile abstract, because ``build/impl/fpi_top``
had only its synthesis. Both levels were unrouted and had no clock tree, so the script estimated the
parasitics of each level from its placement and timed with ideal clocks. It says so and fails on both
counts, so every figure below is an early estimate. One session took 9 to 11 s for about 265,000
instances, and the whole run about 100 s with 4 threads.

Each session links the top with the tile's netlist under every instance, reads the tile's parasitics
once for each instance (``read_spef -path``) and the top's own, and reads one mode's constraints. The
derates (5% on cells and nets, 10% on the fakeram macros) and the uncertainties (30 ps setup, 8 ps hold)
are set again after the constraints. Reports are in ``build/flat_timing/CORNER/MODE``.

Sign-off modes
--------------

======  ======  =========  ==========  ========  ========  ==============  =============  =============
corner  mode    setup WNS  setup TNS   hold WNS  hold TNS  boundary setup  boundary hold  unconstrained
======  ======  =========  ==========  ========  ========  ==============  =============  =============
SS      func    -180.1     -6,662.0    +27.0     0         -26.2           +28.9          0
SS      shift   +6,336.9   0           +26.2     0         +6,473.8        +28.9          0
FF      func    +126.8     0           -10.3     -135.3    +207.7          +12.7          0
FF      shift   +6,586.4   0           -10.3     -135.3    +6,707.7        +12.7          0
======  ======  =========  ==========  ========  ========  ==============  =============  =============

All figures are in ps. The worst setup path lies inside the top, in the weight unit
(``u_result_path.u_weight.sum_quotient[2]`` to ``product[17]``), which the top's placement also reports
at -180.1 ps. The worst hold path at FF runs from a load-bus stage register into a bank's write data
(``g_column[3].u_stage.out_data[205]`` to ``g_bank[3].u_ram.u_sram/wd_in[205]``, 50 ps of library hold
time against 47.7 ps of arrival). The top has had no hold repair yet.

The worst path across the tile boundary is a flat-timing finding. In ``func`` each scan input port
carries the 500 ps input budget, and it feeds the first register of a tile chain directly, across the
die to tile 3::

   Startpoint: scan_in[14] (input port clocked by core_clk)
   Endpoint: u_tile3/u_fetch.row[87]$_DFF_P_
      500.0  500.0 ^ input external delay
       64.6  564.6 ^ scan_in[14] (in)
              ... eight repair buffers ...
        7.8  953.1 ^ u_tile3/u_fetch.row[87]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      -26.2   slack (VIOLATED)

The path is live only while ``scan_en`` is high, which ``func`` holds low, but the constraints do not
say so. You can close it in one of three ways: a smaller scan input budget in ``func``, a register of
the top's own at the head of each chain near the west edge, or a reasoned exception for the scan inputs
in ``func``. The owner of the top's constraints has to choose.

Scan shift with scan_en free
----------------------------

Two more sessions for each corner leave ``scan_en`` free: the flow constraints at the core clock
(``scan_core``) and the shift constraints without their case analysis at the test clock
(``scan_test``). Each times hold at every SI pin of an SDFH register.

======  =========  ================  =========  ========  ========================  ===========
corner  mode       SI pins           untimed    hold WNS  hops across the boundary  their WNS
======  =========  ================  =========  ========  ========================  ===========
SS      scan_core  59,039            0          +26.2     96                        +28.9
SS      scan_test  59,039            0          +26.2     96                        +28.9
FF      scan_core  59,039            0          +9.3      96                        +12.7
FF      scan_test  59,039            0          +9.3      96                        +12.7
======  =========  ================  =========  ========  ========================  ===========

The 96 hops are the three of each of the top's 32 chains that pass a tile boundary: into the tile's
first chain, from it into the tile's second chain, and out again. With ideal clocks these margins
leave out the skew of the trees, which the plan expects to reach 100 ps between tiles.

The ``scan_core`` sessions also give setup figures, which the script does not judge. At SS the worst is
-244.9 ps from the ``scan_en`` port, with its 500 ps budget at the core clock, to the SE pins in tile 2.
The top's placement reports the same -244.9 ps under the same constraints, through the tile's timing
view, so the flat session and the top agree there.

The check was shown to fail on two bad inputs in a scratch copy, neither committed. In the first, one
register's SI in the tile netlist was tied low. In the second, a scratch constraint gave the first
register of tile 5's second chain 60 ps of clock latency.

=====================================  =============  ================  ================
FF, scan_test                          clean          SI tied low       60 ps latency
=====================================  =============  ================  ================
untimed SI pins                        0              8, one a tile     0
hold WNS at SI pins (ps)               +9.3           +9.3              -4.3
hops across the boundary, WNS (ps)     96, +12.7      88, +12.7         96, -4.3
=====================================  =============  ================  ================

The failing hop of the second case::

   Startpoint: u_tile5/g_lane[1].u_lane.offset[0]$_DFF_P_
   Endpoint: u_tile5/u_fetch.row[55]$_DFF_P_
       63.3   data arrival time
       67.6   data required time
       -4.3   slack (VIOLATED)

The sign-off mode ``shift`` was also tried on the tile alone at FF, on the tile's clock-tree stage with
propagated clocks, in OpenROAD's timer as sign-off runs it. With the kit's clock-gate views, 5,471 of the
5,529 SI pins were untimed, as the plan's review expected. With the views that drop the gates'
conditional fall arc, as sign-off and this script read them, none were. The layout tool's own timer
timed all of them with either view.

Skew
----

The skew could not be measured on the block, because neither level had a clock tree in these
databases. The tile's clock-tree and detail-route stages of the routing work in progress were timed
alone, with the tile's functional constraints and propagated clocks:

=================================  ===========  ===========  =====
tile database                      SS skew      FF skew      limit
=================================  ===========  ===========  =====
clock tree, placement estimates    20.5 ps      15.0 ps      80 ps
detail route, extracted            23.6 ps      13.9 ps      80 ps
=================================  ===========  ===========  =====

Both agree with the arrivals that those stages report themselves. The extraction of that detail route
was a scratch run that kept two faults of the layout (``bank_row[127]`` and ``bank_row[232]`` touch
another net's metal). The script refuses such a layout, as it should.

Targets
-------

==================================================  ==========================  ======
target                                              figure                      result
==================================================  ==========================  ======
tile outline 1.5:1                                  99.630 x 66.420 um, 1.500   PASS
tile starting utilization 58%                       57.7%                       PASS
SLVT share of the tile at most 28%                  4.3% of 21,935 cells        PASS
SLVT share of the top at most 28%                   8.8% of 76,411 cells        PASS
tile pins on the abstract's north edge              416 of 416                  PASS
two rows of four along the spine                    spine 90.18 um              PASS
channels between tiles at most 12 um                10.80 um each               PASS
each tile's pins on its spine-facing edge           416 of 416, every tile      PASS
top's M6 use within each tile's band                top not routed              FAIL
==================================================  ==========================  ======

The utilization counts every flop at its scan twin's size over the core of the floorplan stage, and
the SLVT share counts standard cells by the LEF they come from, without taps.

Not run or not measured
-----------------------

- Timing with extracted parasitics and propagated clocks, and the block's skew, wait for both levels'
  trees and routes. Until then ``make flat-timing`` fails on both.
- The M6 band use waits for the top's routing. Its measurement was only tried on made-up wires.
- The top's parasitics were only estimated. Once the top is routed, the script extracts them with
  sign-off's rules and via resistances, unless a SPEF of the top's flow is named.
