# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 at 1.0 GHz
as two levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds
the upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros.

![Routed top with its eight tiles and twelve SRAM macros (run C of runs/top_route_second.rst)](runs/top_route_second_small.png)

**The tile is signed off; the block's sign-off is open on three checks, each item listed.** The tile gave SIGNOFF PASS in a
whole run of the sign-off command (`runs/tile_signoff_second.rst`, run 5, the tile that the top merges). The top's
detailed route ends with no router violation, and the top gave SIGNOFF OPEN in its first whole run
(`runs/top_signoff_first.rst`, run E): 26 checks passed, and `equiv`, `rtl` and `routing` are open on the four
items that `signoff/pending` lists with their figures, three of them tool items. Only SIGNOFF PASS signs a level off.

The figures below come from the layout of commit 69f7cba (run E: run C's route of commit 1250288 through the ECO
stage of 69f7cba, GDS streamed as at 983ec08); the commits after it change only records, documents and the
pending list.

## Targets and results

Figures of the tile come from its sign-off run 5 (`runs/tile_signoff_second.rst`), those of the top from its
whole sign-off run E and the own scripts on the same layout (`runs/top_signoff_first.rst`,
`runs/top_route_second.rst`), unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +45.2 ps; top +22.3 ps (sign-off), +13.7 ps flat | tile run 5; top run E; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +11.5 ps; top +7.5 ps at FF (sign-off), +6.9 ps flat | as above |
| modes func and shift on port `clk` | both timed | both pass at both levels, in sign-off and flat | as above |
| SLVT share of cells at each level | at most 28% | tile 4.5%, top 12.5% | `make targets` on run E |
| tile outline | 1.5:1 at 58% starting utilization | 98.82 x 65.88 um at 57.7% | `make targets` |
| channels between tiles | at most 12 um | 10.76 to 10.91 um | `make targets` |
| skew within a tile | at most 80 ps | 18.1 ps (sign-off); 19.6 ps at SS flat | tile run 5; `make flat-timing` |
| skew across the block | at most 100 ps | 72.6 ps at SS, 54.7 ps at FF | `make flat-timing` on run E |
| M6 band use over each tile | the top's buses in the band only | 4 to 104 of 295 or 296 usable tracks, no wire outside a band | `make targets` on run E |
| top port budgets | load 500, query 400, result 450 ps | in the constraints; met in sign-off | `constraints/`, top run E |
| static IR drop | 3% per rail at 1.25 x the power-virus power, that is 0.8% in the tile and 1.6% in the top at that power itself | tile 0.307%; top 0.96% on VDD and 1.09% on VSS, fed at its bumps | tile run 5; top run E |
| power on the virus run | none | tile 8.95 mW; top 151.3 mW with its tiles and SRAMs, at TT | as above |
| sustained rate with 8 contexts | at most 5 cycles a result | 4.61 | top bench `test=workload` (`runs/top_timing_rtl.rst`) |
| tile cells | about 27,000 planned | 20,508 at 8 contexts | `runs/synth_first.rst` |
| top cells of its own | about 20,000 planned | 49,254 | `runs/top_timing_rtl.rst` |

The context count stays at 8. Ten contexts would come nearest the planned tile size, but the specification scales
the rate target to 4.0 cycles for them, which is the blend's floor (`runs/synth_first.rst`).

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review (`doc/`);
- the reference model, its cases and rate estimate (`model/`, `tests/cases/`, `runs/model_rate_estimate.rst`);
- the RTL of both levels, frozen at commit 38edcee, with 100% line and branch coverage and the mutant bars met by
  both testbenches (`runs/tile_coverage.rst`, `runs/top_coverage.rst`); CI checks coverage from the freeze on, and
  a later RTL change needs a reason from a report, a review or a failing test;
- the tile from RTL to GDS and its views, signed off (SIGNOFF PASS, `runs/tile_signoff_second.rst`);
- the top from RTL to GDS with the tiles merged, its detailed route ending with no router violation, and its
  hand-off views (`make handoff`);
- flat timing of both levels' final databases in both modes at SS and FF, the skew targets, every own target
  including the M6 band use, and the scan shift through all 32 chains of the routed top and all 8 of the tile.

Open, each in `signoff/pending` with its figure:

- `fpi_top:equiv:macros` and `fpi_top:rtl:macros` (tool items): stitching rewires 32 tile scan inputs from the
  RTL's `scan_in` ports to the top's chain flops, and the configuration can list only top ports as inserted. The
  tile's own proof with its scan inputs free and the scan shift run of the routed top stand in; no own
  equivalence run of the top does.
- `fpi_top:rtl:registers` (tool item): 1,122 registers that the check leaves undecided are reported as an error
  while the item above differs. `equiv` proves every register of the final netlist equal to the synthesized one,
  and `gatesim` passes on the final netlist.
- `fpi_top:routing:rules/Lef58EolKeepOut/*`: 142 end-of-line keep-out markers (runs C and E) between the top's wires and
  the tile abstract's obstructions at the inner ends of 71 tile pins. The abstract shows the tile's own wire that
  leaves each pin inward as obstruction; DRC on the merged GDS passes. The fix, giving those same-net shapes to
  the pins in the abstract, changes the tile's views and lays the top out again.

Weaknesses, not misses of a target:

- Hand-back grants to one tile are 7 cycles apart, so a 64-point set runs near 6.2 cycles a result in the model
  (design review D15); not the locked workload.
- The sign-off bench build does not enable the RTL's assertions; `make bench-assert` does.
- The SRAMs have typical timing views only, so their paths are estimates with a 10% derate.
- DRC is sampled on 249 of the top's 1,242 windows and 36 of the tile's 70, and LVS traces metal to the cells'
  pins without device extraction, as the sign-off command does for ASAP7.
- The top's timing moves by about 14 ps between placements, and the top carries about 12,000 hold cells.
- CI takes 27 minutes against the aim of 20.

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the tools that `tools/README.rst` lists
with their versions and the steps they run. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI suite: model self-check, function checks and mutants of both levels, both benches with assertions, the tile's flow through placement with its floorplan, equivalence, early sign-off, scan shift and reset checks, the top's synthesis, early check and reset check |
| `make route-tile` | the tile from RTL to GDS and its views |
| `make STAGE LEVEL=...` | one layout stage and those before it; `eco` mends bare input ports, router faults and timing on the routed layout |
| `make place LEVEL=fpi_top`, `make route-top` | the top from RTL to placement or to its final stage |
| `make scan-shift LEVEL=...`, `make reset-x LEVEL=...` | the gate-level scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that the sign-off command does not measure |
| `make bench-assert` | every run of both testbenches in the simulator with the RTL's assertions checked |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC of each level in `build/handoff/` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the tile and the top, and the project's own scripts |
| `python3 model/generate_cases.py` | regenerates the cases in `tests/cases/` |

CI runs `bash .ci/run`, which installs its packages and runs `make test`. Its 16 steps run in three lanes side by
side on the machine's 15 cores. In a fresh clone of commit ba4b88b with an empty HOME all of them passed in 15.8
minutes while other work loaded the machine, and the top's function checks and mutants, 15.6 minutes of it, set
that time. Under heavier load a run of commit e385008 took 19.5 minutes.

The top's whole sign-off reads the tile's own run under `build/signoff/fpi_tile` for its `levels` check, so run
the tile's first (`make signoff` does). A whole run of the top took 79 minutes at `-j 14`, most of
it in DRC over 249 of the die's 1,242 windows of 10 um; at `-j 4` it ran the DRC windows one or two at a time.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of both levels and the shared package and wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model, case generator and rate estimate |
| `tests/cases/` | generated cases for the benches |
| `tb/` | testbenches of the tile and the top |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in OpenROAD Tcl and their settings by level |
| `tools/` | tool include, synthesis script, equivalence job and simulator hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan, scan shift, reset, flat timing, targets, assertions, tests, hand-off |
| `runs/` | table of runs (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and a record of each run that decided something |
