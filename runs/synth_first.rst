First synthesis
===============

The tile RTL of commit ``d1e5f37`` was synthesized at ``CONTEXTS`` = 8 with ``make synth-tile``, at the
slow corner with all three thresholds and the flow constraints. Counts are from the netlist
(``python3 flow/cell_mix.py build/impl/fpi_tile/synth/netlist.v --lef ...``); the area is that of the
cells' LEF outlines, before the scan swap.

Tile
----

=====================  ===========
figure                 value
=====================  ===========
cells                  21,345
flops                  5,646
clock gates            56
area                   3,297.2 um2
area at scan size      3,708.8 um2
RVT cells              18,448 (86.4%)
LVT cells              1,812 (8.5%)
SLVT cells             1,085 (5.1%)
=====================  ===========

The requirements plan about 27,000 cells a tile. The synthesized tile is 21% smaller, and it grows to
22,377 cells in the legalized placement (repair buffers and resized cells), still 17% under the plan.
The SLVT share is far below its limit of 28%. Synthesis estimated the 1 GHz clock as met with 1 ps
to spare. The flop count matches the plan's figure of about 4,500 bits of context and pipeline state
only loosely: 5,646 flops hold the eight contexts, the row, lane and link registers.

Context count
-------------

The same RTL was synthesized for each allowed context count, with
``make synth LEVEL=fpi_tile BUILD=build/impl/contextsN PARAMETERS=CONTEXTS=N``. The setting was not
changed in the RTL.

========  ======  ======  ===========  ====
CONTEXTS  cells   flops   area (um2)   SLVT
========  ======  ======  ===========  ====
6         18,247  4,786   2,846.8      5.0%
7         19,476  5,216   3,068.1      5.1%
8         21,345  5,646   3,297.2      5.1%
9         22,875  6,089   3,517.7      5.4%
10        24,218  6,519   3,747.4      3.9%
========  ======  ======  ===========  ====

Each context costs about 1,490 cells and 433 flops. No count in 6 to 10 reaches 27,000. Ten contexts
come nearest, 2,782 cells short, and the plan's figure would take about twelve. The count is not
changed here, because the context count also sets the throughput target.

The tile RTL of commit ``5f8bf84`` (shorter lane sum and merge stages, constant square bits dropped)
gives 20,388 cells, 5,550 flops and 3,253.9 um2, with SLVT at 2.5%. Its outline is 98.82 x 65.88 um
at 57.8%, and its legalized placement has 21,513 cells and a WNS of +22.5 ps
(``make place LEVEL=fpi_tile BUILD=build/impl/head`` on an export of that commit).

Top
---

The top was synthesized with ``make synth-top`` while its top module ``fpi_top.sv`` was not yet
committed, so these figures are preliminary. The eight tiles are black boxes read from the placed
tile's slow-corner timing view, and the twelve fakeram macros come from their Liberty.

=====================  ===========
figure                 value
=====================  ===========
own cells              48,474
flops                  13,871
clock gates            137
own area               7,830.8 um2
RVT cells              38,753 (79.9%)
LVT cells              5,705 (11.8%)
SLVT cells             4,016 (8.3%)
=====================  ===========

The top's own cells are 2.4 times the planned 20,000. The plan expected this excess (about 11,000
flops, here 13,871), and its planned size is to be corrected from this count. Synthesis estimated the
clock as met with 1 ps to spare. Its latest path runs from a tile's scan output to a top scan output,
which the flow constraints time at the core clock.

Decision on the context count
-----------------------------

``CONTEXTS`` stays at 8. Ten contexts would come nearest the planned 27,000 cells (24,218), but the
specification scales the rate target by 8/``CONTEXTS``, so ten contexts must reach 4.0 cycles a result.
That equals the blend's floor of four cycles, and the model's rate estimate gives 4.21 at ten contexts
(``runs/model_rate_estimate.rst``), so the target could not be met. Nine contexts would set 4.44
cycles against the model's 4.21, a margin of 5% that the RTL's own overheads (ingress, egress, the
weight unit's pipeline) can take up. Eight contexts leave 0.79 cycles to spare. The corrected planned
size of the tile is therefore about 21,000 to 22,500 cells at 8 contexts, not 27,000, and the tile
outline grows by the scan flops' area instead (about 99 x 66 um against the plan's 93 x 62 um).
Nothing is padded or cut to reach the planned figure.

Not checked
-----------

Equivalence of the netlist with the RTL was not run. The counts rest on one synthesis setting
(medium effort, default price on leaky cells).
