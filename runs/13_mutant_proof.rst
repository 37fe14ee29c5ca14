.. ============================================================================
.. 13_mutant_proof.rst : The lookup turn's reset mutant and the issue-set mutant
.. ============================================================================

=============================================================
Record 13: mutants of the pass bound and of the in-flight set
=============================================================

Lookup-turn reset mutant (sign-off survivor 6)
==============================================

The mutant is ``tests/cases/mutants/lookup_turn_reset.patch``: the reset of
``lookup_turn`` in ``isu_lane_pass_bound.sv`` is inverted, so the turn stays
off while running and the oldest waiting head always takes the lookup.
``tests/mutants/prove_lookup_turn.sh`` runs each check below; the figures
were read from its ``results.txt`` of a run on the late change's sources of
commit 5a9ab7f (the lane RTL is unchanged since).

* eqcheck, lane at ``STRANDS`` = 2, all inputs free, from reset: mutant
  NOT-EQUIVALENT (595 s); control (clean lane netlist) EQUIVALENT; the
  block-mask reset mutant NOT-EQUIVALENT, as it must be. The proof that the
  issue asked for therefore fails: with free inputs the lanes differ.
* SBY, clean lane, free inputs: the turn narrows a waiting head's lookup
  (failure at step 37). Under the dispatch rules (program order into the
  strands, ``PROGRAM_ORDER``): bounded check passes 46 steps (23 clock
  cycles from reset), a block with both heads valid is reached (cover, step
  37), the block-mask mutant fails the same check. The unbounded proof
  (induction on strengthened facts) was not decided after 1,200 s: it is
  not a pass.
* Lane pair simulation: differences at 2 strands (case ``older_entry``,
  cycle 26; whether the stimulus keeps the dispatch rules was not checked)
  and at 4 strands (``held_older``, cycle 29); clean-against-clean controls
  the same.
* Late change's bench at 4 strands: PB-9 and PB-10 pass on the mutant, so
  they do not kill it. PB-12 was added (commit 4c9df0c): the holding head
  waits on a remote load that is woken while an older waiting head's
  operand stays out. Runs of ``tests/mutants/run_bench.sh`` with
  ``+test=bound`` on that commit's bench: clean PASS at 3 and 4 strands
  (holding head issued 6 cycles after its operand's wake-up, the chain in
  the next cycle); mutant FAIL at 3 and 4 strands (the holding head never
  issues while the older head waits).
* At the built 2 strands: sign-off mutants check of the late change on
  commit 4c9df0c (``signoff run -D variant=eco --only
  bench,mutants,coverage``, no sign-off; bench 16 of 16, coverage 3 of 3,
  mutants 2 of 2 passed) still lists survivor 6.

Status: killed at 3 and 4 strands by PB-12. At 2 strands neither killed nor
proven equivalent: open, listed in the README.

Issue-set mutant of isu_inflight (survivor 22)
==============================================

``tests/mutants/inflight_issue_set.sh`` inverts ``issue_dest_valid[lane]``
in the issue-set term of a test copy of ``isu_inflight.sv`` for each of the
8 lanes (tag 12) and runs the review entries of both benches. On commit
5a9ab7f all 16 were killed by ``scenario_squash_lanes``; on the bench of
commit d2a32df all 16 survived (the script then exits 1), which shows the
check failing on a bench without the case.
