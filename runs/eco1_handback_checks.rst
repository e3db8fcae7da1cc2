ECO 1 hand-back checks
======================

Two gaps of release 1.2's top verification are closed here. A mutant that keeps ``follow_outstanding`` of the
hand-back receiver through a reset was seen by no run, and the ``handbacks`` run reached a follow-up grant made
while exactly one pool entry waits for the tile only by chance, once or twice a run. The first is proved
unobservable at the top. The second gets a directed testbench of its own. Both were run on the RTL of the patched
tree (``make eco-tree``).

The kept follow-up count
------------------------

After a reset ``outstanding`` is 0, so a stale ``follow_outstanding`` matters only if the pool takes a record
before the tile's next grant. The next grant loads ``follow_outstanding`` from ``outstanding``, and a take clears
it. The pool takes only a record that the receiver offers, because its hand-back arbiter grants only a requesting
receiver, and the receiver offers a record only after three beats. After a reset the tile sends beats only for a
grant, because the top holds the tiles in reset and keeps its own reset 4 cycles longer. The first record after a
reset therefore always comes behind a grant that has already cleared the stale bit.

The proof checks this in the harness ``formal/fpi_handback_link.sv``: the top's reset block, the tile's reset
register and transmitter, and the receiver, with the pool's take limited to an offered record. The grant, the
tile's finished contexts and the record's fields are free in every cycle, and so is ``rst_n``. Two copies of the
harness, one with the original receiver and one with the changed one, start from all zeros and must give equal
outputs in every step. The clock gates run from their simulation model with the clock free. A property-directed
reachability engine proves it, which is an unbounded proof. Each run also proves two controls, which must fail:
``outstanding`` kept through a reset, and the kept follow-up count with a pool that may take a record that no
receiver offers. You repeat it with::

   python3 scripts/handback_reset_proof.py --out build/eco1/handback-proof

.. code-block:: text

   handback-proof: lost_follow_reset: proving, expecting PASS
     engine_0: Property proved.  Time =     7.23 sec
     DONE (PASS, rc=0)
   handback-proof: lost_follow_reset: PASS in 8.3 s, as expected
   handback-proof: lost_outstanding_reset: proving, expecting FAIL
     summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_715 at  step 3
   handback-proof: lost_outstanding_reset: FAIL in 2.9 s, as expected
   handback-proof: lost_follow_reset_any_take: proving, expecting FAIL
     summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_715 at  step 15
   handback-proof: lost_follow_reset_any_take: FAIL in 5.3 s, as expected
   handback-proof: passed, 3 jobs as expected

A job that ends without a verdict, including a time-out, fails the script. With a 3 s limit the script ended
with ``FAILED, 2 of 3 jobs gave another verdict``. The equivalence checker was tried first on the same harness,
with both copies taken from reset, and gave no answer after 166 s, because it found no relation between the
registers that covers the stale bit. The sign-off command's own mutant check still counts this mutant as a
survivor, because its proof takes the receiver alone with free inputs, where a beat without a grant shows it.

Follow-up grants with one waiting entry
---------------------------------------

The testbench ``tb/top/fpi_top_followup_tb.sv`` loads the ``virus`` case, whose queries at an octant's centre
search one subtree of one tile and then complete. Each of its eight trials starts from a drained block and sends,
in this order, 8 queries to a near tile, 8 to a far tile, one more to the near tile and 22 more to the far tile.
The query ingress takes a new query only with two spare entries, so the pool then holds 22 entries for the far
tile, one for the near tile and one spare. The near tile's first record is granted against that spare, and its
second can come back to back only as a follow-up exchange with the one entry that waits for the near tile.

At the ports the trial checks that all 39 queries were taken at least 100 cycles before its first result, that
the first two results are the near tile's, and that they leave exactly one result frame (4 cycles) apart. A
normal grant comes at least 6 cycles after the one before, which can still land in the next frame for some phases
of the frame, so the trials step their start over 8 cycles and every trial must pass. Results are checked
against the testbench's reference, and the run prints the count of trials that passed.

========================================================== =============== ========================================
RTL, run ``+test=followup``                                 trials passed   verdict
========================================================== =============== ========================================
patched tree, seed 1                                        8 of 8          BENCH PASS
patched tree, seed 2 (also at a 0.909 ns period)            8 of 8          BENCH PASS
follow-up requests tied off in the receiver, seed 1         2 of 8          BENCH FAIL, 7 errors
follow-up exchange needs two waiting entries, seeds 1, 2    2 of 8          BENCH FAIL, 7 errors
========================================================== =============== ========================================

A probe inside the top, used only for this record, counted one follow-up exchange granted with exactly one
waiting entry in every trial of both seeds, against one or two in a whole ``handbacks`` run. The denied case, a
follow-up asked for with one waiting entry while the record before it is itself an exchange, was reached by
neither bench. A run takes about 1.5 s in the simulator and 0.6 s in Verilator.
