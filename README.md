# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 at 1.0 GHz
as two levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds
the upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros.

![Routed search tile](runs/fpi_tile_route.png)

The design is **not signed off**. The tables below give what is met and what is open, and every figure names the
run that made it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz | tile +36.1 ps (sign-off); top +36.0 ps placed, not routed | `runs/tile_signoff_first.rst` run 2; `runs/top_place_first.rst` |
| hold at SS and FF, 8 ps | no violation | tile +10.6 ps at FF (sign-off); top not routed | `runs/tile_signoff_first.rst` run 2 |
| modes | func and shift on one port | both modes pass at the tile | `runs/tile_signoff_first.rst` run 2 |
| SLVT share at each level | at most 28% | tile 4.3%, top 8.8% | `runs/flat_timing_first.rst` (`make targets`) |
| tile outline | 1.5:1 at 58% starting utilization | 98.82 x 65.88 um at 57.7% | `runs/tile_route_first.rst`, `make targets` |
| channels between tiles | at most 12 um | 10.8 um | `runs/top_place_first.rst`, `make targets` |
| skew within a tile | at most 80 ps | 27.5 ps | `runs/tile_signoff_first.rst` run 2 |
| skew across the block | at most 100 ps | not measured (top has no clock tree yet) | |
| top port budgets | load 500, query 400, result 450 ps | constrained; top not routed | `constraints/` |
| static IR drop at 1.25 x power-virus power | 3% per rail (tile 0.8%, top 1.6% at the virus power) | tile 0.287% (8.76 mW); top not measured by sign-off, first estimate 4.4% | `runs/tile_signoff_first.rst` run 2; `runs/top_place_grid.rst` |
| sustained rate, 8 contexts | at most 5 cycles a result | 4.61 | top bench `test=workload` |
| tile cells | about 27,000 planned | 20,508 at 8 contexts | `runs/synth_first.rst` |
| top cells of its own | about 20,000 planned | 49,525 | `runs/synth_first.rst` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its cases, the RTL of both levels, the tile and top
testbenches, the constraints of both modes, the tile's flow to GDS and its views, the top's flow to placement.

Open: the top's clock tree, routing and GDS; static IR drop at both levels; the whole sign-off of both levels; the
top's mutant bar; coverage at RTL freeze. Each miss of a sign-off check stands in `signoff/pending` with its figure.

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the tools that `tools/README.rst` lists
with their versions and the steps they run. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI suite: model self-check, function checks and mutants of both levels, the tile's flow through placement with its floorplan, equivalence and early sign-off checks, the top's synthesis and early check |
| `make place LEVEL=fpi_top` | both levels from RTL to the top's legalized placement |
| `make route-tile` | the tile from RTL to GDS and its views |
| `make scan-shift LEVEL=...`, `make reset-x LEVEL=...` | the gate-level scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that the sign-off command does not measure |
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
| `tools/` | tool include, synthesis script and equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan, scan shift, reset, flat timing, targets, tests |
| `runs/` | table of runs and a record of each run that decided something |
