===============================
Helvellyn-ISU release 1.0 note
===============================

Release 1.0 hands the core team the Helvellyn-ISU block with its late
change, the pass bound of a head waiting on a remote tag. The frozen block
and the changed block are two variants of one sign-off configuration, built
by one ``make signoff`` from a clean checkout. The figures below come from
commit 18e18c2 (sources, flow and configuration of commit 823b288) and
from runs 09 (frozen block), 11 (the changed block's flow), 13 (its
sign-off) and 14 and 15 (both under the release bars).


1. Views handed off
===================

The views are those of the changed block, built by ``make eco-views`` from
its routed database. The table lists them with where they stand.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Kept
   * - GDS
     - ``build/views/helvellyn_isu.gds``
     - built
   * - Abstract LEF
     - ``views/helvellyn_isu.lef``
     - committed, rebuilt equal
   * - Liberty, SS, TT and FF
     - ``views/helvellyn_isu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - committed, rebuilt equal
   * - Pin order
     - ``views/helvellyn_isu.pins``
     - committed, rebuilt equal
   * - Netlist
     - ``build/views/helvellyn_isu.v``
     - built
   * - SPEF
     - ``build/views/helvellyn_isu.spef``, one for every corner
     - built
   * - SDC
     - ``build/views/func.sdc``, ``build/views/shift.sdc``
     - built

The Helvellyn-ISU integration notes say how the views were made and what
the core must meet around the block.


2. State of the targets
=======================

The table gives the state of each group of targets at this release.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Target
     - State
     - Figure and run
   * - Frozen block sign-off
     - closed
     - SIGNOFF PASS, run 09
   * - Changed block sign-off
     - closed
     - SIGNOFF PASS, run 13 (31 checks passed; antenna, levels and record
       not applicable); runs 11 and 12 of the same layout gave no verdict
   * - Timing at SS and FF, both modes
     - closed
     - setup +48.8 ps, hold +2.6 ps (run 09); run 11: wake-up and select loop +68.9 ps, whole block +54.0 ps at SS (own timing on its parasitics)
   * - Slew, capacitance, fanout
     - closed
     - 0.295 ns of 0.32 ns (run 09)
   * - IR drop
     - closed
     - 2.69% and 2.47% of 3% (run 09), an estimate on the SRAM's power
   * - Late change limits
     - closed
     - outline, pins and macros kept; 100.00% of frozen cells unmoved, 0
       moved, resized or removed (runs 11 and 13)
   * - Region density ceiling
     - open
     - four regions at 60.0 to 61.7% against about 60% (run 08)
   * - Planned cell count
     - corrected
     - 77,956 cells against the first estimate of 50,000
   * - ``signoff run --release``
     - closed
     - SIGNOFF PASS on both variants: run 14 (frozen block, 29 passed) and
       run 15 (changed block, 32 passed)
   * - Rebuild from a clean checkout
     - closed for the build, open for its sign-off runs
     - a clone of commit 18e18c2 rebuilt the layouts and views to the files
       that runs 13 to 15 judged; the two sign-off runs of ``make signoff``
       were not repeated in it
   * - Weaknesses of the late change
     - open
     - DR-17 (passing through the result-port reservation at 3 or more
       strands, not built) and DR-20 (dispatch into a blocked lane, not
       measured); two surviving mutants, listed in the README

Release 1.0.1
=============

Release 1.0.1 answers a review of release 1.0. The signed-off layouts and
views are unchanged. What changed and why:

* Bench: ``scenario_squash_lanes`` (review run) walks squashes on every lane
  and tag, since no run noticed a lane's issue failing to mark its
  destination in flight; the issue-set mutant is now killed on all 8 lanes
  in both benches (``tests/mutants/inflight_issue_set.sh``).
* Late change's bench: PB-11 measures dispatch during a 400-cycle block
  (``FIGURE dispatch_blocked_per_kcycle`` 272, recorded by run 16); PB-12
  kills the lookup-turn reset mutant at 3 and 4 strands, which PB-9 and
  PB-10 did not (record 13).
* Pictures by unit, density and track use; the SRAM clock record (record
  12: the 72 ps toward the tag SRAM's clock is a by-product of its clock
  branch, all SRAM paths meet, no layout change).
* ``make signoff`` runs ``--release`` on both variants and ends in an error
  from ``check-density``, which stays open.

* The lookup turn's property is also checked in a one-clock model of the
  lane (``tests/mutants/prove_lookup_turn_single.sh``, record 13), which
  reaches 24 cycles from reset under the dispatch rules.
* The lookup-turn mutant at 2 strands is proven equivalent under the
  dispatch rules, with no bound: the property with its slot facts is
  1-inductive in the one-clock and the two-step model, each of its 213
  assertions a question of its own to a SAT solver
  (``tests/mutants/aiger_model.sh``, ``tests/mutants/aiger_induction.py``,
  run by both proof scripts; the same induction finds the block-mask
  mutant). With the mutant keeping the property for all inputs and two
  lanes that keep it being equal, the lanes are equal under the dispatch
  rules (record 13). With free inputs they are not, so the sign-off
  mutants check still lists the mutant.

Runs: record 14. The release commit is e34838d: ``make signoff`` in a
clean clone of it ends in SIGNOFF PASS on both variants with ``--release``
(run 25, frozen block, 29 passed; run 26, late change, 32 passed; records
equal to ``signoff.csv``), as it did on commit d7231d0 (runs 23 and 24).
``make signoff`` in a clean clone of commit bbca0f9 ends in
SIGNOFF PASS on both variants with ``--release`` (run 21, frozen block, 29
passed; run 22, late change, 32 passed; records equal to ``signoff.csv``)
and then in the error of ``check-density``, which stays open. CI
(``.ci/run``) passed on fresh clones with an empty HOME of commit 0f75aa2
(466 s) and of commit e34838d (467 s).

Found and listed in this release: the review run's table walk is written
for the built eight strands a cluster and fails rule P2 on the clean lane
at 4 strands (record 13); 4 strands is not built.


Release 1.1
===========

Release 1.1 adds the low-power revision ``helvellyn_isu_lp``, a drop-in for
release 1.0 in the core's next tape-out, beside release 1.0's levels, which
keep their RTL, bench, flow and layouts. The revision is the late change's
RTL with each SRAM port's clock gated by that port's enable (specification,
section 13), laid out anew in release 1.0's outline with its pins, pin
order and macro places. The bench is locked from this release on and is the
late change's, unchanged.

The table lists the revision's views.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File
     - Kept
   * - GDS
     - ``build/lp_views/helvellyn_isu.gds``
     - built
   * - Abstract LEF
     - ``views/lp/helvellyn_isu.lef``
     - committed, rebuilt equal; size and pins equal release 1.0's
   * - Liberty, SS, TT and FF
     - ``views/lp/helvellyn_isu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - committed, rebuilt equal
   * - Pin order
     - ``views/lp/helvellyn_isu.pins``
     - committed, rebuilt equal, equal to ``views/helvellyn_isu.pins``
   * - Netlist, SPEF, SDC
     - ``build/lp_views/helvellyn_isu.v``, ``.spef``, ``func.sdc``,
       ``shift.sdc``
     - built

The table gives the revision's main figures against release 1.0's frozen
block, from sign-off runs 25 and 32 and the flow runs of record 15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power on the bench's workload
     - 114.85 mW
     - 65.95 mW (goal 90)
   * - Of it, SRAM clock pins
     - 68.92 mW
     - 20.44 mW
   * - Standard-cell area
     - 14,288.7 um\ :sup:`2`
     - 13,680 um\ :sup:`2` (goal 13,900)
   * - Hold cells
     - 14,073
     - 3,742 (aim 4,000)
   * - Worst setup at SS, hold at FF
     - +48.8 ps, +2.6 ps
     - +8.7 ps, +2.4 ps
   * - Hold into the SRAM write pins at FF
     - +2.6 ps
     - +3.1 ps

Open at this release (``signoff/pending``): the region density of the
placed design over the plan's ceiling of about 60% in five of seven regions
(62.7% at most; the placed cells fill 60.7% of the rows), the global route's
1,374 edges over the adjusted capacity (none over the real track count),
and the core clock's skew of 62.1 ps at SS on the final layout against the
project's own 60 ps. The lookup-turn mutant (survivor 6) stays listed by the
sign-off mutants check, as in release 1.0.1.

The release commit is 6aeb5ac. ``make signoff`` in a clean clone of it, with
an empty build folder, ended in SIGNOFF PASS under the release bars for the
frozen block (run 34, 29 passed, record 18 of 18) and the late change (run
35, 32 passed, record 19 of 19), and in SIGNOFF PASS for the revision (run 36);
record 16 gives the runs and the own checks after them. The commits after
6aeb5ac add the own check of the views (``make lp-check-views``), move the
revision's tool commands into ``tools/`` and change records and documents;
no build input changes.

Release 1.1.1
=============

The revision's layout has been built anew, and its views in ``views/lp/``
changed with it; the outline, pins and pin order are unchanged (``make
lp-check-views``). Synthesis runs at high effort and drops registers that
are constant from reset or equal to others, the port buffers are BUFx2, and
global placement holds the regions that it overfilled (record 17). Every
region of the placed design is now at 60% or less (59.4% at most), and the
core clock skew at SS is 51.7 ps. The table compares the layout with that of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 30)
     - Run 37
   * - Power on the bench's workload
     - 65.95 mW
     - 65.04 mW
   * - Standard-cell area
     - 13,680 um\ :sup:`2`
     - 13,129 um\ :sup:`2`
   * - Hold cells
     - 3,742
     - 3,121
   * - Worst setup at SS, hold at FF
     - +8.7 ps, +2.4 ps
     - +30.8 ps, +2.7 ps
   * - Hold into the SRAM write pins at FF
     - +3.1 ps
     - +3.6 ps

The whole sign-off run of the new layout with ``--record`` (run 40) ended in
SIGNOFF PASS (31 passed; the record check wrote its 17 figures to
runs/signoff.csv).

The ``shift`` constraints now time ``scan_en`` with the 5 ns budget of every
port in that mode, in place of holding it at 1 (record 18). Its paths reach
the scan enable of every scan flip-flop and the test enable of every clock
gate, 14,976 pins in the late change and 14,693 in the revision, and meet
setup and hold at every corner on the layouts as they stand (hold at FF
+129.6 and +155.4 ps). No layout changes. The integration notes give the
window at the pin that the core's test timing must keep (section 12), since
the timing models are written from the ``func`` constraints and have no arc
from ``scan_en``.

Release 1.1.1 carries the new layout and these constraints. Its release
commit is 69210e8. ``make signoff`` in a clean clone of it, with an empty
build folder, ended in SIGNOFF PASS under the release bars for the frozen
block (run 46, 29 passed), the late change (run 47, 32 passed) and the
revision (run 48, 32 passed), each with its record check passed; the own
checks then passed but release 1.0's region density, which stays listed
(record 18). The commits after 69210e8 change records and documents only.
