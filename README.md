# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 as two
levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds the
upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros. Releases 1.0 to
1.2 run at 1.0 GHz, and release 1.3 is a 1.1 GHz grade of release 1.2, laid out anew in the same outlines.

![Routed top of release 1.0, run G2 of commit bdaad7d](runs/top_signoff_closure_small.png)

| target | limit | release 1.2 (1.0 GHz, run M3) | release 1.3 (1.1 GHz) |
|---|---|---|---|
| setup WNS at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | tile +45.2 ps, top +38.1 ps, flat +26.0 ps | — |
| hold WNS at FF, 8 ps uncertainty | at least 0 | tile +10.4 ps, top +13.5 ps, flat +12.1 ps | — |
| skew within a tile | at most 80 ps | not recorded in M3 (18.1 ps in run L2) | — |
| skew across the block, flat, SS and FF | at most 100 ps | 54.0 ps, 51.6 ps | — |
| SLVT share of cells | at most 28% at each level | tile 4.5%, top 11.4% | — |
| tile outline | 1.5:1 at 58% starting utilization | 98.82 x 65.88 um at 57.7% (run G2, tile unchanged since) | — |
| power on the virus run, TT | recorded | tile 9.23 mW, top 157.7 mW with tiles and SRAMs | — |
| static drop, worst rail | tile 0.8%, top 1.6% | tile 0.317%, top 1.116% | — |
| sustained rate, 8 contexts | at most 5.0 cycles a result | 4.141 | — |
| time per result at that rate | recorded | 4.141 ns | — |

Release 1.2's figures come from run M3 (`runs/eco1.rst`), a clean `make signoff` of commit 420c2e6, and are the
sign-off command's unless named flat. The drop limits are each level's share of 3% of supply at 1.25 times the
power-virus power.

## Status

Releases 1.0, 1.1 and 1.2 are signed off, each by one clean `make signoff` that gave SIGNOFF PASS at every level
with every script of the project's own passing. The specification, interface, integration notes, design review,
reference model and cases are complete. The RTL of both levels is frozen at commit 38edcee with 100% line and
branch coverage, and release 1.2 changes it only through ECO 1's patches in `eco/eco1/`.

Open:

- Release 1.3 is being built and has no figures yet. Its budgets and plan are in the specification's section
  "The 1.1 GHz grade".
- Three findings of release 1.2 are open for now:
  - A mutant that keeps `follow_outstanding` through reset cannot be seen by any run, because the next grant
    clears it.
  - The top's `handbacks` run does not reliably reach a follow-up granted with only one entry waiting for the
    tile.
  - The tile ECO holds +10.4 ps at FF against release 1.1's +11.5 ps, on the same port path and cells, and the
    cause was not traced.
- The top's mean clock latency at SS (491.9 ps in run M3) stays over the job's aim of 400 ps, which release 1.1
  missed after three attempts.

The weaknesses of each release are listed in `doc/release_notes.rst`.

## Building

You need the machine's sign-off command `signoff` (see `signoff help`), which is the project's sign-off, and the
synthesis, router, simulator and equivalence checker that `tools/README.rst` lists with their versions and steps.
OpenROAD draws the pictures and times the hand-off, KLayout merges the GDS, and the scripts need Python 3 and GNU
make. The ASAP7 platform is read from `FLOW_HOME` (`/opt/orfs/flow` by default). Every output goes to `build/`,
which is never committed.

`make test` is the test command. CI runs `bash .ci/run`, which installs its packages and runs `make test` in
three lanes side by side on the machine's 15 cores.

`make signoff` builds release 1.3 (`fpi_tile_1100`, `fpi_top_1100`) from the RTL to GDS, runs the sign-off
command on `signoff/fpi_tile_1100.toml` and `signoff/fpi_top_1100.toml` with `--record`, and runs the project's
own scripts on both levels. `make signoff-1.2` does the same for releases 1.1 and 1.2, whose four configurations
are `signoff/fpi_tile.toml`, `signoff/fpi_top.toml` and their `_eco1` versions. Each takes about two hours and
runs outside CI. The top's sign-off reads the tile's own run under `build/signoff/` for its `levels` check, so
both targets run the tile's first.

After a sign-off, `make handoff` writes each level's database, GDS, LEF, netlist, Liberty, sign-off SPEF by
corner, stand-alone SDC by mode and corner and the power-virus activity, with checksums, into `build/handoff/`.
`make handoff-check` times each folder alone and compares every port path with the sign-off run, within 1 ps.
These take release 1.3's levels, while `make handoff-eco1` and `make handoff-check-eco1` take release 1.2's and
`make handoff-1.1` and `make handoff-check-1.1` release 1.1's.

| target | what it does |
|---|---|
| `make test` | model self-check, function checks and mutants of both levels, both benches with assertions, the tile's flow through placement with its checks, the top's synthesis with its checks, and the lock, design and bench checks of the ECO and grade configurations |
| `make grade-tile`, `make grade-top` | a level of release 1.3 from RTL to GDS and views |
| `make grade-scan-shift`, `grade-reset-x`, `grade-flat-timing`, `grade-targets`, `grade-bench-assert` | the project's own scripts on release 1.3 |
| `make route-tile`, `make route-top`, `make STAGE LEVEL=...` | a level of release 1.1 to GDS, or one layout stage and those before it (the `eco` stage mends bare input ports, late port-register clocks, router faults and timing on the routed layout) |
| `make scan-shift`, `reset-x`, `flat-timing`, `targets`, `bench-assert` | the project's own scripts on release 1.1: scan shift through every chain, the four-state reset run, flat timing, the targets that sign-off does not measure, and every bench run with the RTL's assertions and the virus monitor |
| `make eco-tree`, `make eco-tile`, `make eco-top` | ECO 1's patched tree and its edits of release 1.1's routed levels (release 1.2) |
| `python3 model/generate_cases.py` | regenerates the cases in `tests/cases/` |

## Releases

- 1.3, the 1.1 GHz grade: not yet released.
- 1.2, commit 420c2e6: ECO 1 on release 1.1's layouts, signed off in run M3.
- 1.1, commit ecc1f66: release 1.0's tile with a rebuilt top, signed off in run L2.
- 1.0, commit bdaad7d: signed off in run G2.

Each release's sign-off, figures, hand-off, weaknesses and CI times are in `doc/release_notes.rst`.

## Documents and records

- `doc/specification.rst`: the specification, with the floorplan, clocking, ECO 1 and the 1.1 GHz grade
- `doc/interface.rst`: what is seen at the ports and registers of both levels
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the design review
- `doc/release_notes.rst`: the release notes
- `runs/runs.csv`: the table of runs
- `runs/signoff.csv`: the sign-off figures that `--record` writes
- `runs/*.rst`: a record of each run that decided something, such as `runs/eco1.rst` (run M3),
  `runs/release_1_1.rst` (run L2) and `runs/signoff_closure.rst` (run G2)

The sources are in `rtl/`, the benches in `tb/`, the SRAM and clock-gate simulation models in `sim/`, the
reference model in `model/` with its generated cases in `tests/cases/`, the constraints in `constraints/`, the
layout stages and settings in `flow/`, the sign-off configurations in `signoff/` and `designs/`, the ECO patches
in `eco/`, the project's own checks in `scripts/`, and everything that names a tool in `tools/`.
