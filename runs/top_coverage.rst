Top coverage, mutants and assertions
====================================

The top's coverage and mutant checks run the ten runs of the top testbench on the RTL of ``fpi_top``, and
``design.json`` lists the tile's RTL among the top's files. The tile is therefore simulated as its RTL inside
the top, and the coverage check counts the lines and branches of ``rtl/tile`` in the top's totals as well. Each
module counts once, whichever of its instances reaches a line, so the eight tiles and their contexts add up to
one copy of the tile's code. Only the top's runs count there: the tile's own bench is a bench of another top and
adds nothing to the top's figures. Tile code that only the tile's bench can reach shows as uncovered at the top,
and the mutant draw takes tile mutants in one instance at a time (for example context 4 of ``u_tile3``).

You repeat the measurements with::

    signoff run signoff/fpi_top.toml --only coverage --out build/top_cov/signoff-coverage
    signoff run signoff/fpi_top.toml --only mutants -j 4 --out build/top_cov/signoff-mutants
    signoff run signoff/fpi_top.toml --only design,bench --out build/top_cov/signoff-bench
    make bench-assert

Coverage
--------

At commit ``ad8f458`` the top's runs already passed the bar, with five lines and two branches left:

.. code-block:: text

   lines 99.581 % (at least 90), 1189 of 1194 covered
   branches 99.486 % (at least 90), 387 of 389 covered
   rtl/tile/fpi_tile_dispatch_rx.sv:88  fpi_tile_dispatch_rx  elsif  end else if (beat_valid && beat_first) begin
   rtl/top/fpi_walk_upper.sv:40         fpi_walk_upper        if     if (leaf[{1'b1, path[5:4]}]) begin

The walker's branch is a leaf at depth 2 of the upper tree, which no case held, because the tree builder puts
every leaf at depth 3 or deeper. The new case ``leaf_depths`` stops the upper tree at depth 2 under heaps 5 and
6, at depth 3 under heap 4 and at depth 6 under heap 7. The ``small`` run loads it, asks its 160 queries and
then 237 of its own on and beside its 79 splits.

The tile's branch takes a dispatch beat 0 that finds every context taken. At the top this cannot happen,
because the top sends beat 0 only with a credit for the tile, and a credit returns on the last beat of a
hand-back, at least two cycles after the tile has freed the context. A scratch copy of the tile with the
assertion ``!(beat_valid && beat_first && !any_free)`` fired in every top run only at the first clock edge,
before the reset had acted, while the tile's own runs fire it on purpose. The branch is excluded at the top with
that reason in a ``[[coverage.exclude]]`` table of ``signoff/fpi_top.toml``. The tile's bench still covers it,
at 100% of the tile's lines and branches (``runs/tile_coverage.rst``).

After the changes every counted line and branch is reached:

.. code-block:: text

   exclude/fpi_tile_dispatch_rx/end_else_if_(beat_valid_&&_beat_first)_begin: this exclusion matches 1 points
   lines 100 % (at least 90), 1192 of 1192 covered
   branches 100 % (at least 90), 388 of 388 covered

Load faults in the model and the ``resync`` case
------------------------------------------------

The model used to refuse a BANK or FEATURE packet whose target was out of range, and to leave open whether the
faulty beat of an early or missing ``tlast`` is written. The interface document settles both in its section
"Load faults": the target is a header fault, and the faulty beat writes nothing. The model's load unit now
follows it, the generator no longer loads every case twice to compare both choices, and the self-check has a
new check for the targets (94 passed, 0 failed). A full regeneration leaves every earlier case byte-identical.

The new case ``resync`` is sent first after the power-up reset of the ``malformed`` run, with no NOP before
it. RESYNC takes its leading BEGIN, so its first COMMIT is a fault, and the testbench checks ``status_error``
and that no query passes before the second BEGIN and COMMIT. In between it holds BANK packets to targets 9
and 248 and FEATURE packets to targets 4 and 254, each over rows that its queries read, a TREE packet that
ends early on a beat of broken split words, and FEATURE packets with an early and a missing ``tlast`` whose
faulty beats carry new rows for points that queries sit on. A scratch copy of the load unit fails the run for
each of these faults: no target check on BANK, none on FEATURE, a faulty beat written, and RESYNC skipped after
reset. The RTL itself does what the interface says, so no RTL fault was found.

The design review's one-point case (``few1``) was already part of the ``small`` run at ``ad8f458``.

Mutants
-------

The default draw at ``ad8f458`` caught 26 of 30, exactly the bar, and 19 of 20:

.. code-block:: text

   survivor 3 (all): rtl/tile/fpi_tile_context.sv:109: u_tile3.u_contexts.g_context[4].u_context.top_bound[0] stuck at 0
   survivor 6 (all): rtl/top/fpi_weight_unit.sv:384: '(phase == 2'd1) | (phase == 2'd2)' stuck at 1 in '((phase == 2'd1) | (phase == 2'd2)) & side_valid[FRAMES]', in the logic of u_result_path.u_weight.product_open
   survivor 26 (all): rtl/tile/fpi_tile_dispatch_rx.sv:89: bit 1 of a constant inverted in 'expected <= EXPECT_FIRST;'
   survivor 29 (all): rtl/tile/fpi_tile_fetch_port.sv:49: bit 0 of a constant inverted in 'issue_read ? issue_row : '0'
   survivor 104 (control): rtl/tile/fpi_tile_context.sv:243: u_tile7.u_contexts.g_context[4].u_context.depth[3] stuck at 0

Mutant 3 lowers an odd stack bound by one, so a pop one above the third distance is fetched instead of dropped.
The fetched points cannot enter the list, so only the fetch count shows it. Mutant 104 makes a full stack look
empty, so the ninth push of a search is not an overflow. Both sit in one context of one tile, and no top case ran
such a search in that context. The new case ``limits`` gives every tile a
search of exactly 64 fetches in rows 0 to 7 (the tile's ``edges`` layout) and a chain of nine interior rows
from row 8, and interleaves 384 queries over the tiles so that every context runs both. The 64-fetch searches
end on a pop whose odd bound is one above the third distance, which must be dropped, or equal to it, which
must end in the 65th-fetch exit. Half the chain queries overflow. The ``malformed`` run loads it after
``resync``, and the generator prints:

.. code-block:: text

   top/limits             685 load beats   384 queries  1.15 visits 38.5 fetches 0.99 drops a query, errors: 65th fetch 34, stack overflow 148  a 64-fetch search and a nine-row chain in every tile
       160 searches of exactly 64 fetches

The same draw then caught 27 of 30 and 20 of 20, with mutants 3 and 104 caught by ``malformed``. Three
survivors stay, and no test at the top can catch them:

* Mutant 6 also clocks the weight unit's product register in phases 3 and 0. Its value is read only at the ends
  of phases 2 and 3, and during a stall in phase 3 it is recomputed from the same held partial products, so the
  outputs never change. Its proof did not finish within its time.
* Mutant 26 sits on the branch excluded above, which no input of the top reaches.
* Mutant 29 changes a tile's bank address while ``bank_read`` is low. The top's bank wrapper then holds the
  macro's chip enable off, so the macro's pins change only while it is idle. The analysis that sets such
  mutants aside did not finish on the top.

Assertions
----------

The RTL's assertions (``credit_limit`` in ``fpi_link_control``, ``waiting_count`` in ``fpi_pool``,
``single_result`` in ``fpi_stream_arbiter`` and ``select_copies`` in ``fpi_blend``) are not checked by the
sign-off command, whose bench build leaves them out. ``make bench-assert`` builds every run of both testbenches
in the simulator with assertions on (``tools/README.rst`` names the command), two at a time, and fails a run
that exits non-zero, prints a failed assertion, an error or BENCH FAIL, or lacks BENCH PASS. It ends with a
``passed, failed`` line and is a step of ``scripts/run_tests.sh``. The 22 runs take 23 to 25 s on a lightly
loaded machine, on about 3 cores.

.. code-block:: text

   bench-assert: fpi_tile, bench fpi_tile_tb, 14 sources, 12 runs
   bench-assert: fpi_top, bench fpi_top_tb, 50 sources, 10 runs
   bench-assert: fpi_top test=malformed,seed=5: pass in 3.6 s
   bench-assert: 22 runs took 47.9 s of simulation, 25.0 s in all, logs in build/top_cov/make-bench-assert
   22 passed, 0 failed

With ``credit_limit`` inverted in a scratch copy of the tree (run with ``--root``), every top run fails on it:

.. code-block:: text

   bench-assert: fpi_top test=virus: FAIL (exit 1: ERROR: .../rtl/top/fpi_link_control.sv:47: [ProcAssertFail] concurrent assertion failed) in 11.0 s
   0 passed, 10 failed

Figures
-------

=================================================  =====================  =====================
figure                                             before (``ad8f458``)   after
=================================================  =====================  =====================
lines covered                                      1189 of 1194           1192 of 1192
branches covered                                   387 of 389             388 of 388
points excluded                                    0                      1 (tile dispatch)
mutants caught, all modules                        26 of 30               27 of 30
mutants caught, control logic                      19 of 20               20 of 20
mutants proved equivalent and replaced             1                      1
top runs                                           10                     10
simulated time of the ten runs                     138 us                 147 us
bench check ``rtl_simulation_s``                   16.7 s                 17.8 s
runs checked with assertions on                    0 of 22                22 of 22
=================================================  =====================  =====================

The simulation time is the bench check's own figure, measured one run after the other on a lightly loaded
machine, against the 40 s that all runs may take together. It varies by about a second between repeats.

Open points
-----------

The gate-level check (``gatesim``) was not run for these changes. The specification's list of what is not yet
covered still names the one-point case, the out-of-range targets and a BEGIN first after reset, which the
``small`` and ``malformed`` runs now hold. Mutants 3 and 104 are caught only because ``limits`` keeps every
context of every tile busy, so a later change of the context allocation order must keep that true. The tile's
RTL holds no assertion of its own, so its runs in ``make bench-assert`` check only the testbench's verdict.
