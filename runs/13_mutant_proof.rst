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

Unbounded proof by 1-induction (commits b28e03d and a6d7901)
-------------------------------------------------------------

The solvers above took the induction question whole: can a state that
keeps all 213 assertions of the facts model (the facts of ``SLOT_FACTS``
and the property) break any of them one step later. Taken one assertion at
a time, each such question is answered by a SAT solver within minutes.
``tests/mutants/aiger_model.sh`` writes the AIGER model by the steps that
SBY 0.68 itself runs for its AIGER engines (with Yosys 0.69), in ASCII and
without ``-zinit``, and names each assertion by its line in
``lane_turn_check.sv``. ``tests/mutants/aiger_induction.py`` turns the model
into CNF and asks Yices 2.7.0's SAT solver (``yices-sat``), one question a
file:

* frames: two steps from any state, the assumptions in both and no
  assertion broken in the first: must be satisfiable (the assumptions leave
  a step to take, so the answers below are not empty);
* base: the initial states, under the assumptions, break no assertion: must
  be unsatisfiable;
* step j, for each of the 213 assertions: a state that keeps every
  assertion and the assumptions, then assertion j broken one step later:
  must be unsatisfiable.

All three together make the assertions 1-inductive, so they hold in every
state reachable under the assumptions, with no bound. An undecided question
(time limit) makes the script exit 2, a satisfiable one exit 1. On four
hand-written AIGER cases (``tests/cases/induction/``,
``tests/mutants/test_aiger_induction.sh``) the check passes the inductive
one and fails the other three, each on its own question: a property that
holds but is not 1-inductive (step), constraints that never hold (frames)
and an initial state that breaks the assertion (base). Both proof
scripts run it on the clean lane and, as the check's own failing case, on
the block-mask mutant's lane, where it must find a broken assertion.

Results. One-clock model, ``prove_lookup_turn_single.sh`` at commit b28e03d
(``BMC_DEPTH=24 PROVE_SECONDS=900 JOBS=4``, sources of ``make eco-src``,
``results.txt``; the script is the same at commit a6d7901)::

  PASS  models: 6 clock gates, 88 flip-flops moved to enables
  PASS  sby cover_order      PASS          9 s  dispatch rules: a block with both heads valid is reached (reached cover statement lane_turn_check._witness_.check_1050, cycle 19)
  PASS  sby bmc_clean_free   FAIL          7 s  clean lane, free inputs: the turn narrows a waiting head's lookup (failed assertion lane_turn_check._witness_.check_1006, cycle 19)
  PASS  sby bmc_block_mask   FAIL          8 s  block-mask mutant, dispatch rules: the check finds the fault (failed assertion lane_turn_check._witness_.check_1044, cycle 19)
  PASS  sby bmc_clean_order  PASS         43 s  clean lane, dispatch rules, 24 cycles from power-up
  PASS  sby bmc_slot_facts   PASS         29 s  the slot facts hold for 12 cycles from power-up
  PASS  ind induction_facts  exit 0   247 s  clean lane, dispatch rules, unbounded: 1-induction of 213 assertions: 215 answers as needed, 0 not, 0 undecided in 900 s
  PASS  ind induction_block_mask exit 1   209 s  block-mask mutant, dispatch rules: the induction finds a fault (step 13 check_2_line397): 1-induction of 213 assertions: 212 answers as needed, 3 not, 0 undecided in 900 s

On the block-mask mutant the three satisfiable questions are the mask facts
of lines 397 and 398 and the property itself (line 182). Two-step model,
step 3 of ``prove_lookup_turn.sh`` at commit a6d7901 (``PROVE_SECONDS=900
THREADS=4``; the clock gates are latches, a step is half a cycle, the
heads' ready logic is the lane's own)::

  PASS  register list: 39 registers and latches, all coupled but the SRAM models' read data
  PASS  sby allow_clean_free       FAIL          5 s  clean lane, all inputs: the turn narrows a waiting head's lookup request (failed assertion lane_turn_check._witness_.check_1006, step 37)
  PASS  sby allow_mut_free         PASS          3 s  mutant lane, all inputs, unbounded: the turn never narrows it
  PASS  sby compose_free           PASS         50 s  two lanes that keep it are equal, all inputs, unbounded
  PASS  sby allow_clean_order_cover PASS         15 s  clean lane, dispatch rules: a block with both heads valid is reached (reached cover statement lane_turn_check._witness_.check_1050, step 37)
  PASS  sby allow_clean_order_bmc  PASS        138 s  clean lane, dispatch rules, 46 steps (23 clock cycles from power-up)
  PASS  sby allow_bm_order_bmc     FAIL          6 s  block-mask mutant, dispatch rules: the check finds the fault (failed assertion lane_turn_check._witness_.check_1044, step 37)
  PASS  ind allow_clean_order_induction exit 0   412 s  clean lane, dispatch rules, unbounded (slot facts): 1-induction of 213 assertions: 215 answers as needed, 0 not, 0 undecided in 900 s
  PASS  ind allow_bm_order_induction exit 1   390 s  block-mask mutant, dispatch rules: the induction finds a fault: 1-induction of 213 assertions: 212 answers as needed, 3 not, 0 undecided in 900 s (first trace: step 209 check_2_line397)

The other steps of that run gave the results of the runs above: eqcheck
with free inputs finds the mutant lane unequal (285 s; the clean netlist
control equal, the block-mask mutant unequal), the lane-pair simulations
differ at 2 and 4 strands with equal controls, and the bench at 4 strands
kills the mutant on ``+test=bound`` (passes on the clean copy) while it
passes at 2 strands. The script exits 1, as it must while the
free-input equivalence fails. Commit a6d7901 also mended the script's
printing of the mutant's bench lines at 4 strands, which a wrong file name
had left out (the kill itself was judged from the right files).

Outside the scripts, the step question of the property (line 182) of the
one-clock model (built by hand by the same steps, before the script had
them) was written as one CNF file and given to Z3 4.13.3
(``z3 -dimacs``): unsatisfiable, as Yices found. The sentence above on
ABC's one-step induction is wrong in its reading: ABC's ``ind -F 1``
unrolls a single frame and assumes nothing of an earlier one, so what it
returns is any state that breaks an assertion, not a counterexample to
induction. With ``-F 2`` it gave no answer in 600 s on the one-output
model.

What this proves, at ``STRANDS`` = 2, from reset, with the lane's inputs
under the dispatch rules (``PROGRAM_ORDER``: a write goes to an existing
strand that is not full, its ROB index follows the last write's and each
valid head's by 1 to 127; tags below 160; ``scan_en`` 0):

1. the clean lane keeps the property (the lookup turn never narrows a
   waiting head's lookup request): the inductions above, in both models;
2. the mutant lane keeps it with all inputs free (``allow_mut_free``, PDR);
3. two lanes that both keep it are equal in outputs, lane clocks and SRAM
   pins, with all inputs free (``compose_free``, PDR, two-step model).

So under the dispatch rules the lookup-turn reset mutant's lane is equal to
the clean lane, with no bound: the mutant is proven equivalent there. With
free inputs it is not: eqcheck finds the lanes unequal, and the clean lane
breaks the property at cycle 19 when writes ignore program order. That the
block's steering keeps the dispatch rules in every lane is not part of
this proof; the payload SRAM's read data are free in both models.

Status: killed at 3 and 4 strands by PB-12; at the built 2 strands proven
equivalent under the dispatch rules (unbounded, both models). The sign-off
mutants check, whose own proof takes every input free, still lists it as a
survivor.

A probe at 4 strands found one weakness of the bench, listed here: the
review run's table walk (``scenario_table_walk``) is written for the built
eight strands a cluster and fails rule P2 on the clean lane at 4 strands
(``prove_lookup_turn.sh``, step 4). Whether the design at 4 strands or
only the scenario's set-up is the cause was not examined; ``STRANDS`` = 4
is not built, and the kill at 4 strands is judged on ``+test=bound``,
which passes on the clean lane.

Issue-set mutant of isu_inflight (survivor 22)
==============================================

``tests/mutants/inflight_issue_set.sh`` inverts ``issue_dest_valid[lane]``
in the issue-set term of a test copy of ``isu_inflight.sv`` for each of the
8 lanes (tag 12) and runs the review entries of both benches. On commit
5a9ab7f all 16 were killed by ``scenario_squash_lanes``; on the bench of
commit d2a32df all 16 survived (the script then exits 1), which shows the
check failing on a bench without the case.
