# Agadir-FPI

Agadir-FPI is the feature-propagation interpolation unit of a point-cloud segmentation accelerator. For every
fine point it finds the three nearest coarse points in a two-level kd-tree, forms normalized
inverse-squared-distance weights and returns the blended 32-channel INT8 feature. It is built in ASAP7 at 1.0 GHz
as two levels: the search tile `fpi_tile`, hardened once and placed eight times, and the top `fpi_top`, which
holds the upper tree, the query pool, the walkers, the weight and blend units and all twelve SRAM macros.

![Routed top of release 1.2.2, run C3](runs/fpi_top_release_1_2_2_small.png)

| target | limit | release 1.2.1 (run C2) | release 1.2.2 (run C3) |
|---|---|---|---|
| setup WNS at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 | tile +56.0 ps, top +7.4 ps\*, flat +16.3 ps\* | tile +56.0 ps, top +17.4 ps\*, flat +11.6 ps\* |
| hold WNS at FF, 8 ps uncertainty | at least 0 | tile +11.6 ps, top +14.1 ps\*, flat +4.1 ps\* | tile +11.6 ps, top +14.3 ps\*, flat +12.1 ps\* |
| skew within a tile, sign-off | at most 80 ps | 28.2 ps | 28.2 ps |
| skew across the block, flat, SS and FF | at most 100 ps | 73.7 ps, 80.0 ps | 42.2 ps, 42.8 ps |
| mean clock latency at the top's registers, SS | aim 400 ps, missed and listed at 491.9 ps | 526.2 ps | 471.3 ps |
| SLVT share of cells | at most 28% at each level | tile 3.3%, top 10.2% | tile 3.3%, top 7.9% |
| tile outline and starting utilization | 1.5:1 at 58% | 98.82 x 65.88 um, 57.6% | same tile |
| power on the virus run, TT | recorded | tile 9.13 mW, block 157.2 mW\* | tile 9.13 mW, block 157.1 mW\* |
| static drop, worst rail | tile 0.8%, top 1.6% | tile 0.310%, top 1.104%\* | tile 0.310%, top 1.104%\* |
| sustained rate, 8 contexts | at most 5.0 cycles a result | 4.180 | 4.180 |
| rate on the 64-point set | at most 5.0 | 4.8125 | 4.8125 |
| hand-back spacing, records waiting | at most 4.0 cycles a record | 4.0 | 4.0 |

Figures are the sign-off command's unless named flat, which is the project's flat timing of both levels. Run C2
is the clean `make signoff` of commit ed15bd9 (`runs/release_1_2_1.rst`), and run C3 that of commit c85bd65
(`runs/release_1_2_2.rst`). \* Estimates: the SRAMs have typical-only timing views, so every timing figure of the
top and the flat block, the block's power and the top's drop rest on them. Drop limits are each level's share of 3%
at 1.25 times the power-virus power.

## Status

Release 1.2.2 is signed off. One clean `make signoff` of commit c85bd65 (run C3) gave SIGNOFF PASS at both
levels, and every script of the project's own passed: scan shift through every chain, the four-state reset run,
flat timing, the targets that sign-off does not measure, the benches with the RTL's assertions and their control
runs, and the proof that a follow-up count kept through reset is never seen at the ports.
In the same clone `signoff run --release` passed at both levels, and `make handoff-check` found every port path
within 0.007 ps of sign-off (records in `runs/release_1_2_2.rst`).

Release 1.2.2 is release 1.2.1's RTL and tile, with the top laid out again. The root of the top's clock tree
stands on the legal site nearest the `clk` pin, 10.9 um from it, and the top's registers are aligned with the
tiles' once routed. Their mean clock latency at SS is 471.3 ps, which `make targets` holds to the listed 491.9 ps.
In cycle a+1 of a reset the top reset bench accepts only the held result with `m_result_tlast` high or 0 on data,
user and last, and a control run in `make bench-assert` must fail that check.

Release 1.2.1 is release 1.2's RTL, in which ECO 1 is part of the design, with four mends (design review rows F1
to F4): load beats taken before a reset are written, waits are bounded by round-robin hand-backs and pool
pointers of each tile's own, and every assertion is off in reset and in scan shift, with the tile's
`grant_spacing` assertion checking the top's grants again. Each mend has a test in a bench of its own
(`tb/top/fpi_top_reset_tb.sv`, `tb/top/fpi_top_wait_tb.sv`, `tb/tile/fpi_tile_wait_tb.sv`,
`tb/tile/fpi_tile_grant_spacing_tb.sv`) that fails on release 1.2's RTL.

Open and weak points:

- The top's mean clock latency at SS (471.3 ps) stays over the aim of 400 ps, which release 1.1 missed after three
  attempts. The tiles set it (the specification's section "Clock tree of the top").
- The top's setup margin, +17.4 ps, and the flat setup margin, +11.6 ps, are on the budget path from `rst_n` into
  the reset register `u_reset.hold[1]`, whose place in the tree was not traced further.
- The wait benches' bounds are derived from the pool's and the tile's sizes, not proved, and the tile meets its
  bound at 84% with delayed grants.
- Release 1.2's frozen check bounded nothing, because its exception list was written from the ECO's result
  (`doc/release_notes.rst`).
- The 1.1 GHz grade (`signoff/fpi_tile_1100.toml`, `signoff/fpi_top_1100.toml`, `runs/grade_1100.rst`) is not
  released and not laid out with the mended clock-tree stage. Its top's routing check stays in `signoff/pending`
  until it is laid out again with the corrected tile abstract, and its targets step now fails on its latency
  (496.2 ps in run T5) against the listed 491.9 ps.

## Building

You need the machine's sign-off command `signoff` (see `signoff help`), which is the project's sign-off, and the
synthesis, router, simulator and equivalence checker that `tools/README.rst` lists with their versions and steps.
OpenROAD draws the pictures and times the hand-off, KLayout merges the GDS, and the scripts need Python 3 and GNU
make. The ASAP7 platform is read from `FLOW_HOME` (`/opt/orfs/flow` by default). Every output goes to `build/`,
which is never committed.

`make test` is the test command. CI runs `bash .ci/run`, which installs its packages and runs `make test` in
three lanes side by side on the machine's 15 cores.

`make signoff` builds both levels from the RTL to GDS, runs the sign-off command on `signoff/fpi_tile.toml` and
`signoff/fpi_top.toml` with `--record`, and runs the project's own scripts. It takes about an hour outside CI.
`make signoff-grade` does the same for the 1.1 GHz grade. After a sign-off, `make handoff` writes each level's
database, GDS, LEF, netlist, Liberty, sign-off SPEF by corner, stand-alone SDC by mode and corner and the
power-virus activity, with checksums, into `build/handoff/`, and `make handoff-check` times each folder alone
against the sign-off run, within 1 ps at every port path.

## Releases

- 1.2.2, commit c85bd65: release 1.2.1's RTL and tile with the top laid out again, signed off in run C3.
- 1.2.1, commit ed15bd9: release 1.2's RTL with four mends, laid out anew, signed off in run C2.
- 1.2, commit 420c2e6: ECO 1 on release 1.1's layouts, signed off in run M3. ECO 1's stages and its RTL and model
  patches (`eco/eco1/`, `flow/eco1.tcl`, `flow/eco1_repair.tcl`, `flow/eco_patch.py`, `flow/eco_frozen.py`) run
  at this commit.
- 1.1, commit ecc1f66: release 1.0's tile with a rebuilt top, signed off in run L2.
- 1.0, commit bdaad7d: signed off in run G2.

Each release's sign-off, figures, hand-off and weaknesses are in `doc/release_notes.rst`.

## Documents and records

- `doc/specification.rst`: the specification, with the floorplan, clocking, ECO 1 and the 1.1 GHz grade
- `doc/interface.rst`: what is seen at the ports and registers of both levels
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the design review
- `doc/release_notes.rst`: the release notes
- `runs/runs.csv` and `runs/signoff.csv`: the table of runs and the figures that `--record` writes
- `runs/*.rst`: a record of each run that decided something, such as `runs/release_1_2_2.rst` (run C3)

The sources are in `rtl/`, the benches in `tb/`, the constraints in `constraints/`, the layout stages in
`flow/`, the sign-off configurations in `signoff/` and `designs/`, and everything that names a tool in `tools/`.
