# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 at 1.0 GHz
as two levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds
the upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros.

![Routed top with its eight tiles and twelve SRAM macros, as signed off in run G2 (runs/signoff_closure.rst)](runs/top_signoff_closure_small.png)

**Both levels are signed off.** One `make signoff` from a fresh clone of commit bdaad7d with an empty build
folder built both levels from the RTL to GDS and gave SIGNOFF PASS at `fpi_tile` (26 checks) and at `fpi_top`
(28 checks), and every script of the project's own passed: scan shift through all 8 and all 32 chains of the
routed netlists, the four-state reset runs, flat timing in both modes at SS and FF, the targets and both benches
with assertions (`runs/signoff_closure.rst`, run G2, 106 minutes). `signoff/pending` is empty. The commits after
bdaad7d change only records and documents.

## Targets and results

Every figure below comes from the clean sign-off run of commit bdaad7d (`runs/signoff_closure.rst`, run G2):
`make signoff` in a fresh clone with an empty build folder, which built both levels from RTL to GDS, ran the
sign-off command on each with `--record` and ran the project's own scripts, unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +45.2 ps; top +16.6 ps (sign-off), +12.2 ps flat | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +11.5 ps; top +7.1 ps at FF (sign-off), +6.8 ps flat | as above |
| modes func and shift on port `clk` | both timed | both pass at both levels, in sign-off and flat | as above |
| SLVT share of cells at each level | at most 28% | tile 4.5%, top 13.0% | `make targets` |
| tile outline | 1.5:1 at 58% starting utilization | 98.82 x 65.88 um at 57.7% | `make targets` |
| channels between tiles | at most 12 um | 10.76 to 10.91 um | `make targets` |
| skew within a tile | at most 80 ps | 18.1 ps (sign-off); 19.6 ps at SS flat | sign-off; `make flat-timing` |
| skew across the block | at most 100 ps | 85.6 ps at SS, 53.6 ps at FF | `make flat-timing` |
| M6 band use over each tile | the top's buses in the band only | 6 to 289 of 295 or 296 usable tracks, no wire of the top on M6 outside a band | `make targets` |
| top port budgets | load 500, query 400, result 450 ps | in the constraints; met in sign-off, port registers within 26.0 ps of the mean clock arrival (50 ps allowed) | `constraints/`, sign-off |
| static IR drop | 3% per rail at 1.25 x the power-virus power, that is 0.8% in the tile and 1.6% in the top at that power itself | tile 0.300% VDD, 0.317% VSS; top 0.993% VDD, 1.124% VSS, fed at its bumps; both levels 1.44% at the virus power, 1.80% at 1.25 times it | sign-off |
| power on the virus run | none | tile 9.23 mW; top 160.5 mW with its tiles and SRAMs, at TT, over each virus window | sign-off |
| sustained rate with 8 contexts | at most 5 cycles a result | 4.61 | top bench `test=workload` in sign-off |
| placed cells, fill and taps aside | about 236,000 | 302,125: 8 x 24,090 in the tiles (about 27,000 planned) and 109,405 of the top (about 20,000 planned; 49,220 from synthesis, the rest tree, repair and about 13,800 hold buffers) | sign-off |

The context count stays at 8. Ten contexts would come nearest the planned tile size, but the specification scales
the rate target to 4.0 cycles for them, which is the blend's floor (`runs/synth_first.rst`).

## What is closed and what is open

Closed:

- the specification, interface, integration notes and design review (`doc/`);
- the reference model, its cases and rate estimate (`model/`, `tests/cases/`, `runs/model_rate_estimate.rst`);
- the RTL of both levels, frozen at commit 38edcee, with 100% line and branch coverage and the mutant bars met by
  both testbenches; a later RTL change needs a reason from a report, a review or a failing test;
- both levels from RTL to GDS, signed off by the clean run G2 at commit bdaad7d, with every own script passing;
- the top's scan chains, which enter each tile from its scan input as the RTL joins them, so that the macro inputs
  and registers prove equal to the RTL (`runs/top_route_third.rst`);
- the tile abstract's end-of-line windows, which leave the routing check no marker at the tile pins;
- the power-virus load, measured against the specification's bounds in both benches and a monitor, with power and
  drop of both levels taken on it (`runs/virus_load.rst`, `runs/ir_final.rst`);
- CI in three lanes, 11.3 minutes in a fresh clone of commit f3b5a04.

Open: nothing is listed in `signoff/pending`. The hand-off and the release runs are in the section on release
below.

Weaknesses, not misses of a target:

- Hand-back grants to one tile are 7 cycles apart, so a 64-point coarse set runs near 6.2 cycles a result and a
  raster query order near 7.4 in the model (design review D15, `runs/model_rate_estimate.rst`); neither is the
  specification's workload.
- The top carries about 13,800 hold buffers, and its clock reaches its registers 572 ps after the `clk`
  port at SS, with the tiles' clock pins about a third of a cycle earlier.
- The SRAMs have typical timing views only, so their paths, the top's power and its drop are estimates, with a
  10% derate on the macros' timing.
- DRC is sampled on 249 of the top's 1,242 windows and 36 of the tile's 70, and LVS traces metal to the cells'
  pins without device extraction, as the sign-off command does for ASAP7.
- The sign-off bench cannot reach inside the design, so each tile's fetch share and live contexts in the top's
  virus run are checked by a monitor that `make bench-assert` runs, not by the sign-off command.
- The top's timing moves by about 15 ps between placements; setup at SS ends +16.6 ps in sign-off.

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the tools that `tools/README.rst` lists
with their versions and the steps they run. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI suite: model self-check, function checks and mutants of both levels, both benches with assertions, the tile's flow through placement with its floorplan, equivalence, early sign-off, scan shift and reset checks, the top's synthesis, early check and reset check |
| `make route-tile` | the tile from RTL to GDS and its views |
| `make STAGE LEVEL=...` | one layout stage and those before it; `eco` mends bare input ports, late port-register clocks, router faults and timing on the routed layout |
| `make place LEVEL=fpi_top`, `make route-top` | the top from RTL to placement or to its final stage |
| `make scan-shift LEVEL=...`, `make reset-x LEVEL=...` | the gate-level scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that the sign-off command does not measure |
| `make bench-assert` | every run of both testbenches in the simulator with the RTL's assertions checked, and the top's virus run with its monitor |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the tile and the top with `--record`, and the project's own scripts |
| `make handoff` | after `make signoff`: each level's database, GDS, LEF, netlist, Liberty, sign-off's SPEF by corner, stand-alone SDC by mode and corner, and the power-virus activity, with checksums, in `build/handoff/` |
| `make handoff-check` | times each hand-off folder alone and compares every port path with the sign-off run, within 1 ps |
| `python3 model/generate_cases.py` | regenerates the cases in `tests/cases/` |

CI runs `bash .ci/run`, which installs its packages and runs `make test`. Its 16 steps run in three lanes side by
side on the machine's 15 cores. In a fresh clone of commit f3b5a04 with an empty HOME, on an otherwise idle
machine, all 16 passed in 11.3 minutes, and the top's mutants (9.7 minutes) set that time. Earlier timings under
load were 15.8 minutes at commit ba4b88b and 19.5 minutes at e385008.

The top's whole sign-off reads the tile's own run under `build/signoff/fpi_tile` for its `levels` check, so run
the tile's first (`make signoff` does). Run G2 took 106 minutes at `-j 15`: 24 to build both levels, 9 for the tile's sign-off, 69 for the top's, whose two timing audits at SS ran 41 minutes each, and 4 for the own scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of both levels and the shared package and wrappers |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model, case generator and rate estimate |
| `tests/cases/` | generated cases for the benches |
| `tb/` | testbenches of the tile and the top, and the top's virus monitor |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in OpenROAD Tcl and their settings by level |
| `tools/` | tool include, synthesis script, equivalence job and simulator hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan, scan shift, reset, flat timing, targets, assertions, tests, hand-off |
| `runs/` | table of runs (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and a record of each run that decided something |

## Release

Release 1.0 is commit bdaad7d, the commit of run G2, built from a clean checkout and an empty build folder:

    SIGNOFF PASS fpi_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fpi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: signed off

`make signoff` took 106 minutes, and `make handoff` then 16 minutes in the same clone. `make handoff-check`
timed each folder alone and found every port path within 0.001 ps of run G2 at SS and FF in both modes (822 of
the tile, 1,341 to 1,346 of the top). The hand-off folder of each level, which is built and never committed:

| file | `fpi_tile`, bytes | `fpi_top`, bytes |
|---|---|---|
| `LEVEL.odb` | 66,642,121 | 367,944,116 |
| `LEVEL.gds` | 37,132,466 | 230,510,538 |
| `LEVEL.lef` | 566,106 | 8,082,596 |
| `LEVEL.v` | 3,130,284 | 12,532,565 |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | 1,143,023, 1,135,160, 1,138,391 | 1,728,738, 1,740,358, 1,765,042 |
| `LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | 40,779,423 each | 216,159,740 each |
| `LEVEL_func_SS.sdc`, `_TT`, `_FF` | 2,616, 2,616, 2,633 | 3,385, 3,371, 3,366 |
| `LEVEL_shift_SS.sdc`, `_TT`, `_FF` | 1,600, 1,600, 1,617 | 1,917, 1,918, 1,909 |
| `LEVEL_virus_activity.tcl` | 6,426,803 | 22,064,391 |
| `LEVEL_virus_window.txt` | 96 | 100 |
| `SHA256SUMS` | 1,520 | 1,502 |

The pending list is empty, so each level was also run with `signoff run signoff/NAME.toml --release` in the
same clone. Both gave SIGNOFF PASS, with the `record` check among the passed ones, which holds every main figure
within 2% of run G2's in `runs/signoff.csv`:

    SIGNOFF PASS fpi_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fpi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run took 15 minutes at `-j 8` and the top's 63 minutes at `-j 12`.

Known weaknesses at release are those listed above: the rate on a 64-point coarse set and on a raster query
order, the top's hold buffers and clock latency, and the typical-only SRAM models.
