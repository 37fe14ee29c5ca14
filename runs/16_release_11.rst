.. ============================================================================
.. 16_release_11.rst : Runs of release 1.1
.. ============================================================================

==============================
Record 16: runs of release 1.1
==============================

* Clean-clone builds. A clone of commit f98bc82 with ``build/`` a link to an
  empty cache folder ran ``make eco-finish lp-finish lp-views``, the
  prerequisites of ``make signoff-lp``, in 20.9 minutes: release 1.0's
  synthesis and layout, the late change's layout, then the revision's, whose
  pin step reads the late change's DEF. The revision's final DEF equals run
  30's (MD5 7801c8cb...). An earlier clone of commit 836b576 built all three
  levels and the views in 16.6 minutes to the same DEF files and to the
  committed views of ``views/lp``, byte for byte; its ``make lp-checks``
  gave the results of record 15, section 9. That clone then showed a fault
  of ``make lp-equiv``: the target overrode ``RTL_FILES`` in its sub-make,
  whose release 1.0 synthesis stamp then changed, and release 1.0's netlist
  was being synthesized again from the revision's RTL when the run was
  stopped. Commits 2ce1e23 and 7242312 pass the revision's RTL as
  ``EQUIV_RTL`` instead; the clone was deleted.
* CI, commit 31ab69e, ``.ci/run`` in a fresh clone with an empty HOME,
  beside sign-off run 33 and the clean-clone builds above: passed in 22
  minutes 3 seconds (release 1.0's and the revision's lock, design, bench,
  coverage and mutants; the layout chain to the revision's placement; both
  early runs; both equivalence checks EQUIVALENT; both floorplan checks).
  The aim is 20 minutes.
* CI, the release commit 6aeb5ac, ``.ci/run`` in a fresh clone with an
  empty HOME and only PATH in the environment, beside run 34: passed in 18
  minutes 4 seconds, with the same checks and verdicts (both equivalence
  checks EQUIVALENT).
* CI, commit 79a96b2 (the view check and the tool-layer moves after the
  release commit), the same way, beside run 35: passed in 17 minutes 33
  seconds.
* Runs 34 to 36: ``make signoff`` in a clean clone with ``build/`` a link
  to an empty cache folder. The clone was made of commit 8fd8451 and built
  the three layouts, the views and the pictures (``make finish eco-finish
  eco-views eco-picture lp-finish lp-views``, 06:11 to 06:28, 17.2
  minutes), to the same DEF files as run 30 and runs 25 and 26 and to the
  committed views. It was then moved to commit 2531a2a (the order of the
  sign-off runs in ``make signoff``) and ``make signoff`` started at 06:38;
  it rebuilt nothing. At 06:58, during run 34, it was moved on to the
  release commit 6aeb5ac, which adds the revision's rows of
  ``runs/signoff.csv``, the records and documents, and changes no input of
  a build or of release 1.0's runs. The sign-off runs, one after the other:

  - Run 34, ``signoff run signoff/helvellyn_isu.toml --release`` (06:38 to
    07:19): SIGNOFF PASS helvellyn_isu-base, 29 passed; not applicable
    frozen, antenna, rebuilt, levels, faults; lock 3 of 3, record 18 of 18;
    setup +48.8 ps, hold +2.6 ps, 114.85 mW, as in run 25.
  - Run 35, ``signoff run signoff/helvellyn_isu.toml -D variant=eco
    --release`` (07:19 to 08:10): SIGNOFF PASS helvellyn_isu-eco, 32
    passed; not applicable antenna, levels; lock 3 of 3, rebuilt 5 of 5,
    frozen 4 of 4, faults 1 of 1, record 19 of 19, mutants 2 of 2 with
    survivor 6 listed; setup +48.8 ps, hold +2.5 ps, 115.02 mW, as in run 26.
  - Run 36, ``signoff run signoff/helvellyn_isu_lp.toml --release``
    (08:10 to 09:15): SIGNOFF PASS helvellyn_isu_lp, 32 passed; not applicable antenna, levels; lock 3 of 3, rebuilt 5 of 5, frozen 4 of 4, goals 6 of 6 (power 65.946 mW, cell area 13,680 um2), faults 1 of 1, record 19 of 19, mutants 2 of 2 with survivor 6 listed; setup +8.7 ps, hold +2.4 ps, as in runs 32 and 33.

  The own checks of all three levels then ran (``make -k``, to 09:20): every
  one passed but release 1.0's ``check-density`` and the revision's
  ``lp-check-density`` and ``lp-check-clocks``, the three listed in
  ``signoff/pending``, so ``make signoff`` ended in ``make: ***
  [Makefile:127: signoff] Error 2``. The checks that must fail on their bad
  cases did so: ``test-eco-frozen``'s two cases, ``test-sram-gate-check`` on
  all 32 pins of the joined layout and ``test-sram-gate-bench`` on its four
  faulty wrappers. Scan shift passed through every chain of all three
  layouts, and the four-state reset checks passed. The view check of commit
  21d1e77 (``make lp-check-views``) is not in the release commit; it passed
  in the main checkout on the same views.
