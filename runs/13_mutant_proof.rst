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

One-clock model (commit 0f75aa2)
--------------------------------

``tests/mutants/prove_lookup_turn_single.sh`` checks the same property in
a model where each clock gate is the enable of its flip-flops
(``tests/mutants/ungate_clock_gates.py``: 6 gates, 88 flip-flops), so that
a step is a clock cycle, and where the heads' ready bits and the payload
SRAM's read data are free in every cycle (more behaviour than the lane has,
so a pass holds for the lane). Its unbounded proof reads the facts of
``SLOT_FACTS``: those of ``STRENGTHEN`` with each SRAM word read at a fixed
address. A first build of this model kept the two-step model's clock
assumption; every assumption was then unsatisfiable after the first cycle
and a k-induction and a PDR run of that build passed within seconds. The
cover check, which found no trace, showed the fault; the assumption is now
left out of the one-clock model (``SINGLE_CLOCK`` in ``formal_seq.v``), and
the script runs the cover check before any proof. Results of a run on the
sources of ``make eco-src`` at commit 0f75aa2 (``BMC_DEPTH=24 PROVE_SECONDS=1500``, ``results.txt``)::

  PASS  models: 6 clock gates, 88 flip-flops moved to enables
  PASS  sby cover_order      PASS          9 s  dispatch rules: a block with both heads valid is reached (reached cover statement lane_turn_check._witness_.check_1050, cycle 19)
  PASS  sby bmc_clean_free   FAIL          7 s  clean lane, free inputs: the turn narrows a waiting head's lookup (failed assertion lane_turn_check._witness_.check_1006, cycle 19)
  PASS  sby bmc_block_mask   FAIL          8 s  block-mask mutant, dispatch rules: the check finds the fault (failed assertion lane_turn_check._witness_.check_1044, cycle 19)
  PASS  sby bmc_clean_order  PASS         45 s  clean lane, dispatch rules, 24 cycles from power-up
  PASS  sby bmc_slot_facts   PASS         24 s  the slot facts hold for 12 cycles from power-up
  OPEN  sby prove_induction  UNDECIDED  1500 s  clean lane, dispatch rules, unbounded (slot facts): not decided, so the property holds only up to the bound above
  OPEN  sby prove_pdr        UNDECIDED  1500 s  clean lane, dispatch rules, unbounded (slot facts): not decided, so the property holds only up to the bound above

The one-clock model finds the same failures at cycle 19 that the two-step
model found at step 37, reaches the bound one cycle further, and its two
unbounded proofs were not decided in 1,500 s each. The script now exits 2
when a proof is undecided; the script of commit 0f75aa2, which made the run
above, set no exit code for the OPEN lines. Tries outside the script, all
ended or stopped undecided: the two-step model with the slot facts (SMT arrays and
bit-level SRAM words), ABC's pdr, dprove and interpolation on the folded
model with all facts merged into one output, and a 30-cycle bounded check
of the one-clock model (stopped after 60 minutes). ABC's one-step
induction on the folded model finds a counterexample within a second; read
back through the model's map, its state is all zeros and its only inputs
set are power-up values of registers without reset, which the AIGER model
takes only in its first cycle, so it does not show a fact of the lane that
fails to carry over. Two-step induction by ABC gave no answer in 600 s.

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
