# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 at 1.0 GHz
as two levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds
the upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros.

![First routing of the top, with the eight tiles and twelve SRAM macros](runs/top_route_small.png)

**The tile is signed off; the block is not.** The tile gave SIGNOFF PASS in a whole run of the sign-off command at
commit 6fe8b44 (`runs/tile_signoff_first.rst`, run 3). The top is routed once but not clean, and its misses stand
in `signoff/pending` with their figures.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +39.5 ps (sign-off); top -9.7 ps after its first route | `runs/tile_signoff_first.rst` run 3; `runs/top_route_first.rst` run 3 |
| hold at SS and FF, 8 ps uncertainty | no violation | tile +10.7 ps at FF; top -4.7 ps at FF on one endpoint | as above |
| modes func and shift on port `clk` | both timed | both pass at the tile; both timed at the top | as above |
| SLVT share of cells at each level | at most 28% | tile 4.3%, top 8.1% | `runs/flat_timing_first.rst`, `runs/top_timing_rtl.rst` |
| tile outline | 1.5:1 at 58% starting utilization | 98.82 x 65.88 um at 57.7% | `make targets`, `runs/flat_timing_first.rst` |
| channels between tiles | at most 12 um | 10.8 um | `runs/top_place_first.rst` |
| skew within a tile | at most 80 ps | 22.9 ps | `runs/tile_signoff_first.rst` run 3 |
| skew across the block | at most 100 ps | 98.3 ps at SS, an estimate from the tiles' views, not flat timing | `runs/top_route_first.rst` |
| top port budgets | load 500, query 400, result 450 ps | in the constraints; top timing not closed | `constraints/`, `runs/top_route_first.rst` |
| static IR drop | 3% per rail at 1.25 x the power-virus power, that is 0.8% in the tile and 1.6% in the top at that power itself | tile 0.330% (sign-off, 8.81 mW); top 0.95% VDD, 1.07% VSS, an estimate on the placed top with sign-off resistances | `runs/tile_signoff_first.rst` run 3; `runs/ir_top.rst` |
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
- the tile from RTL to GDS and its views, signed off;
- the top's floorplan, power grid with its bump array, and placement at +36.0 ps (`runs/top_route_scan.rst`).

Open, each in `signoff/pending`:

- the top's routing: 76 router violations and 14 shorts after its first route, about 30 of them at tile pins that
  the tile abstract's obstructions touched, and a route on the newer M8 and M9 grid that did not converge; the
  abstract now keeps every pin clear (`runs/tile_views_fix.rst`), but the top has not been routed on it;
- the top's timing after routing (-9.7 ps setup, -4.7 ps hold) and `min_period` on the tiles, whose slow view
  stated 1,153 ps then and now states the registers' own 971 ps, not yet checked at the top;
- the top's DRC, LVS, power, IR, gate-level and equivalence checks, which wait for a clean route;
- flat timing and skew on the final databases, and the M6 band use over the tiles.

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the tools that `tools/README.rst` lists
with their versions and the steps they run. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI suite: model self-check, function checks and mutants of both levels, both benches with assertions, the tile's flow through placement with its floorplan, equivalence, early sign-off, scan shift and reset checks, the top's synthesis, early check and reset check |
| `make route-tile` | the tile from RTL to GDS and its views |
| `make place LEVEL=fpi_top`, `make route-top` | the top from RTL to placement or to its final stage |
| `make scan-shift LEVEL=...`, `make reset-x LEVEL=...` | the gate-level scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that the sign-off command does not measure |
| `make bench-assert` | every run of both testbenches in the simulator with the RTL's assertions checked |
| `make handoff` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC of each level in `build/handoff/` |
| `make signoff` | every level rebuilt to GDS, the whole sign-off of the tile and the top, and the project's own scripts |
| `python3 model/generate_cases.py` | regenerates the cases in `tests/cases/` |

CI runs `bash .ci/run`, which installs its packages and runs `make test`.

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
