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

Top
---

Not yet synthesized: the top RTL had not landed when this record was written. Its own cells, with
the tile as a black box read from the tile's timing view, are still to be counted against the
planned 20,000.

Not checked
-----------

Equivalence of the netlist with the RTL was not run. The counts rest on one synthesis setting
(medium effort, default price on leaky cells).
