# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 as two
levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which holds the
upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros. Releases 1.0 to
1.2 run at 1.0 GHz, and release 1.3 is a 1.1 GHz grade of release 1.2, laid out anew in the same outlines.

![Routed top of the 1.1 GHz grade, run T5](runs/fpi_top_1100_small.png)

| target | limit | release 1.2 (1.0 GHz, run M3) | release 1.3 candidate (1.1 GHz, run T5) |
|---|---|---|---|
| setup WNS at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | tile +45.2 ps, top +38.1 ps, flat +26.0 ps | tile +38.8 ps, top +25.3 ps, flat +6.5 ps |
| hold WNS at FF, 8 ps uncertainty | at least 0 | tile +10.4 ps, top +13.5 ps, flat +12.1 ps | tile +11.3 ps, top +13.2 ps, flat +2.4 ps |
| skew within a tile | at most 80 ps | 18.1 ps (run N1, same layout) | 18.6 ps |
| skew across the block, flat, SS and FF | at most 100 ps | 54.0 ps, 51.6 ps | 88.1 ps, 73.6 ps |
| SLVT share of cells | at most 28% at each level | tile 4.5%, top 11.4% | tile 5.3%, top 13.0% |
| tile outline, pins, top ports, macros | release 1.2's | 98.82 x 65.88 um at 57.7% | all equal to release 1.2's, 57.8% |
| power on the virus run, TT | recorded | tile 9.23 mW, block 157.7 mW | tile 9.96 mW, block 170.1 mW (T3) |
| static drop, worst rail | tile 0.8%, top 1.6% | tile 0.317%, top 1.116% | tile 0.286%, top 1.217% (T3) |
| sustained rate, 8 contexts | at most 5.0 cycles a result | 4.141 | 4.141 (bench at 0.909 ns) |
| time per result at that rate | recorded | 4.141 ns | 3.764 ns |

Release 1.2's figures come from run M3 (`runs/eco1.rst`), a clean `make signoff` of commit 420c2e6, and are the
sign-off command's unless named flat. Release 1.3's come from run T5 (commit b33311e, `runs/grade_1100.rst`):
the sign-off runs of both levels and flat timing; block power and the top's drop
are run T3's sign-off. None of these runs was recorded. Drop limits are each level's share of 3% at 1.25 times
the power-virus power.

## Status

Releases 1.0, 1.1 and 1.2 are signed off, each by one clean `make signoff` that gave SIGNOFF PASS at every level
with every script of the project's own passing. The RTL of both levels is frozen at commit 38edcee with 100%
line and branch coverage, and releases 1.2 and 1.3 change it only through ECO 1's patches in `eco/eco1/`.

Release 1.3, the 1.1 GHz grade, is not signed off. Its section of the specification, its design review (rows G1
to G8) and its configurations have landed. In run T5 both levels keep release 1.2's pins, ports and macros, the
tile passed every check of its sign-off but `record`, and flat timing passes at 0.909 ns. Open:

- The top's `routing` check: 14 M5 end-of-line faults at the tiles' inner edges in run T5 (18 in T3), whose
  cause is not traced; release 1.2's top with the same tile pins had none (`signoff/pending`). The top's T5
  sign-off passed every other check but `levels` and `record`.
- A recorded `make signoff` of the grade, then `--release`, hand-off and IR maps.
- Releases 1.1 and 1.2 rebuilt with run M3's top DEF at commit 9757373 (run N1); the Makefile and the floorplan
  scripts changed after that, so the rebuild is to be repeated at the release commit.
- The paths through ECO 1's logic at the grade's sign-off are still to be named.
- One tile mutant (bit 2 of a merge rank stuck at 0) survived T5's sign-off run, caught in T2's.

Closed in this job: the mutant that keeps `follow_outstanding` through reset is proved never seen at the top's
ports (`make handback-proof`, `runs/eco1_handback_checks.rst`); a directed bench reaches a follow-up grant with
exactly one entry waiting in all 8 trials of every run (`tb/top/fpi_top_followup_tb.sv`); and the tile ECO's hold
loss of 1.2 ps is traced to the port budget's reference register (`runs/eco1.rst`).

The top's mean clock latency at SS (491.9 ps in release 1.2, 496.2 ps in run T3) stays over the job's aim of
400 ps, which release 1.1 missed after three attempts.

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
| `make grade-tile`, `make grade-top` | a level of release 1.3 from RTL to GDS and views |
| `make grade-scan-shift`, `grade-reset-x`, `grade-flat-timing`, `grade-targets`, `grade-bench-assert`, `handback-proof` | the project's own scripts on release 1.3 |
| `make eco-tree`, `make eco-tile`, `make eco-top` | ECO 1's patched tree and its edits of release 1.1's routed levels (release 1.2) |

## Releases

- 1.3, the 1.1 GHz grade: not yet released; runs T1 to T3 in `runs/grade_1100.rst`.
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

The sources are in `rtl/`, the benches in `tb/`, the constraints in `constraints/`, the layout stages in
`flow/`, the sign-off configurations in `signoff/` and `designs/`, and everything that names a tool in `tools/`.
