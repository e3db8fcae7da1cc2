Tile coverage and edge cases
============================

The tile bench's ``edges`` run used to make its own records from the ``search`` case: pops that meet the
prune threshold, queries near the corners of the cube and distant preloaded lists, each with an expected
record from the bench's reference search. The reference model now writes these situations as the tile case
``tests/cases/tile/edges``, together with the fetch limit and the point counts above five, and the ``edges``
run reads that case like every other run. The bench's reference search still checks every record of every
case before a run starts, so the model and the bench must agree on all of them.

Edges case
----------

You regenerate the case with ``python3 model/generate_cases.py --case tile_edges``. A full regeneration leaves
every other tile and top case byte-identical, so the top bench was not rerun. ``python3 model/selftest.py``
ends with ``90 passed, 0 failed``, two of them new checks of 64 and 65 fetches.

========== ========================================================== =========================================
rows       content                                                    records
========== ========================================================== =========================================
0 to 7     a root split on x whose far leaf is row 7, above five      17: the last pop dropped after exactly 64
           rows that name the next row as both children, so the       fetches, or kept (at the threshold too)
           search unfolds them into 63 fetches at bound zero          and stopped at the 65th fetch
8 to 16    three subtrees whose near leaf holds three points at       12: the pop at the threshold kept, so the
           exactly the far child's bound, and whose far leaf holds    far point with the lower index enters
           one more at that distance with a lower index               the list, and one step either side
17 to 19   the same with the largest bound, 4095^2, from the origin   4, with preloaded lists at 4095^2 and one
                                                                      below
20 to 34   64 uniform points, every full row with count 6 or 7        64
35 to 49   48 points at the far corner, full rows with count 7, 6     40, 16 of them from the near corner, at
           or 5                                                       distances above 2^25
========== ========================================================== =========================================

Most records of the last two subtrees start with a preloaded list: three entries at a bound that their search
pushes (chosen so that a pop meets it), one below such a bound, 2^24 or 2^25 above it (so that a comparator
that drops the high bits would prune), or three distant entries. The rest start empty. The generator refuses
the case unless it holds at least 20 threshold pops, a search of exactly 64 fetches without error, one stopped
at the 65th fetch, fetched rows of count 6 and 7 and a listed distance above 2^25. It prints:

.. code-block:: text

   tile/edges             137 records   2094 fetches   224 drops, deepest stack 6, errors: 65th fetch 9
       26 pops at the threshold, 8 searches of exactly 64 fetches, 9 stopped at the 65th, 14 rows of count 6 or 7, largest distance 42772457

Coverage
--------

Coverage was measured with ``signoff run signoff/fpi_tile.toml --only coverage --out build/tile_cov/signoff-coverage``
at commit ``f058e03`` and again after the changes. Both runs reached every counted line and branch, so no
test was added for coverage and no ``[[coverage.exclude]]`` table was needed. ``coverage/uncovered.txt`` is
empty in both.

.. code-block:: text

   lines 100 % (at least 90), 306 of 306 covered
   branches 100 % (at least 90), 109 of 109 covered

Mutants
-------

The first mutant run (``--only mutants -j 4``) at ``f058e03`` caught 28 of 30 and 20 of 20, with two
survivors:

.. code-block:: text

   survivor 12 (all): rtl/tile/fpi_tile_merge.sv:85: bit 2 of 'rank[i] + 3'(ahead_q[j][i])' stuck at 0
   survivor 14 (all): rtl/tile/fpi_tile_context.sv:106: '!descent_leaf' stuck at 0 in 'descent_write && !descent_leaf'

Mutant 12 sits on the adder that sums the first three one-bit terms of a rank, whose value is at most 3, so
its bit 2 is never set and no input can show the mutant. Its proof gave no answer within its time limit in
that run, and it was proved equivalent in the next.

Mutant 14 stops context 1 from being granted in the cycle in which its row descends. The near child is then
fetched one cycle later and every record is still correct, so only timing showed it. Every two-pass run now
ends with 16 searches that run alone, two in each context, with grants held back so that each search goes into
the next free context. Each of their bank reads must follow the model's row order, a descent must bring the
near child's read 4 cycles after its parent's, and a leaf must bring the next kept pop's read 9 cycles after
it, plus one cycle for each dropped pop (the specification's fetch pipeline). The RTL meets this in every run.
A copy of the context with the mutant in all contexts fails ``deep`` and ``few`` with lines such as:

.. code-block:: text

   BENCH FAIL cycle 1766 test deep: fetch 2 of the search (row 4) came 5 cycles after the last, expected 4

After the changes the default draw caught every mutant, and so did the draw of ``--seed 2``. The draw of
``--seed 3`` caught 30 of 30 and 19 of 20, with one survivor:

.. code-block:: text

   survivor 108 (control): rtl/common/fpi_clock_gate.sv:14: g_lane[0].u_lane.g_gate[0].u_gate.reset stuck at 0 in 'enable | reset', in the logic of g_lane[2].u_lane.g_gate[3].u_gate.open

It keeps the gate of a lane's last stage shut during reset. The register behind that gate has no reset, and the
merge reads it only in the cycle after a row has passed the stage, so no output can show the mutant and no
test was added.

Figures
-------

===============================================  ====================  ====================
figure                                           before (``f058e03``)  after
===============================================  ====================  ====================
lines covered                                    306 of 306            306 of 306
branches covered                                 109 of 109            109 of 109
mutants caught, all modules                      28 of 30              30 of 30
mutants caught, control logic                    20 of 20              20 of 20
mutants proved equivalent and replaced           0                     1 (mutant 12)
``edges`` records from the model                 0 of 320              290 of 290
``edges`` pops at or one above the threshold     56                    71
simulation time of the twelve runs               0.205 s               0.319 s
===============================================  ====================  ====================

The simulation time is the bench check's ``rtl_simulation_s`` from
``signoff run signoff/fpi_tile.toml --only design,bench --out build/tile_cov/signoff-bench``, far below the
40 s allowed for all runs together. Mutant counts come from the ``mutants`` check with its default draw.

Gate-level runs
---------------

The ``gatesim`` check was run on the bench after the changes. The synthesized netlist in the default build
folder predates commit ``73e4291``, which lets a context fetch its near child in the cycle after its row
descends, so its descents take 5 cycles, and the new timing check fails the eight runs that hold searches
alone:

.. code-block:: text

   fail synth/test=deep: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 1766 test deep: fetch 2 of the search (row 4) came 5 cycles after the last, expected 4

A netlist synthesized from the current RTL (``-D build=`` set to that build) passes all twelve runs from three
random starts and from all ones. The routed netlist of that same build fails every run from its first records
with wrong distances (for example 438,120 where the model gives 175,976), which the timing check plays no part
in. That layout must be checked before gate-level sign-off.

Open points
-----------

Mutant 12 counts as equivalent only when its proof finishes within its time limit. On a loaded machine it
can count as a survivor again, which still leaves 29 of 30 against the bar of 26. Mutant 108 stays a survivor
of its draw. The timing check holds only for searches that run alone, so contention between contexts is
checked through the records and the per-row read counts alone. The specification's table of tile runs still calls the
``edges`` run ``far`` and describes the bench-made records.
