.. ============================================================================
.. 14_release_101.rst : Runs of release 1.0.1
.. ============================================================================

================================
Record 14: runs of release 1.0.1
================================

* Run 16: ``signoff run -D variant=eco --only bench --record`` on commit
  5a9ab7f: ``bench_dispatch_blocked_per_kcycle`` 272 recorded in
  ``signoff.csv``.
* Run 17: whole ``signoff run --release`` of the frozen block from a clean
  clone of commit d7a04e0 (build folder empty; ``make`` rebuilt synthesis,
  both layouts and the views to files equal to those signed off):
  SIGNOFF PASS, 29 passed, record 18 of 18 equal (setup +48.8 ps SS, hold
  +2.6 ps FF, power 114.85 mW); mutants all killed or proved equivalent;
  coverage 100% lines and branches.
* Run 18: the late change's whole ``--release`` run from the same clone: it
  had passed every check up to ir when the machine was restarted; no
  verdict.
* Run 19: whole ``signoff run --release`` of the frozen block from a clean
  clone of commit 269981a, after ``make finish eco-finish eco-views
  eco-picture`` into an empty build folder (11:53 to 13:12, 4,671 s):
  SIGNOFF PASS, 29 passed; not applicable frozen, antenna, rebuilt, levels,
  faults; lock PASS; record 18 of 18 passed. The frozen block's inputs are
  the same in commit 4c9df0c (only the late change's bench patch changed).
* Run 20: late change, ``--only bench,mutants,coverage`` on commit 4c9df0c
  (no sign-off): bench 16 of 16, coverage 3 of 3, mutants 2 of 2 passed;
  survivor 6 listed (record 13).
* Runs 21 and 22: ``make signoff`` in a clean clone of commit bbca0f9 with
  ``build/`` a link to an empty cache folder (17:40 to 19:20; the two
  sign-off runs one after the other, nothing else of the flow running).
  ``make`` rebuilt synthesis, both layouts, the views and the picture, then:

  - Run 21, ``signoff run --release`` of the frozen block: SIGNOFF PASS, 29
    passed; not applicable frozen, antenna, rebuilt, levels, faults; lock
    2 of 2, record 18 of 18, mutants 2 of 2, bench 16 of 16.
  - Run 22, ``signoff run -D variant=eco --release`` of the late change:
    SIGNOFF PASS, 32 passed; not applicable antenna, levels; lock 2 of 2,
    rebuilt 5 of 5, frozen 4 of 4, faults 1 of 1, record 19 of 19 (with
    ``bench_dispatch_blocked_per_kcycle`` 272), mutants 2 of 2 with
    survivor 6 listed (the lookup turn's reset, record 13).
  - Own checks after them: all pass but ``check-density`` (cluster 0 lanes
    61.7%, cluster 1 lanes 61.1%, north west 60.0%, north east 60.7%), so
    ``make`` ends in ``make: *** [Makefile:102: signoff] Error 2``, as the
    README says. ``test-eco-frozen`` shows its two bad cases failing, as
    they must.

  Excerpt of the two verdicts and figure lines, as printed::

    SIGNOFF PASS helvellyn_isu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=114.85 period_ns=1.25 setup_slack_ns=0.048798 hold_slack_ns=0.002592 ...
    SIGNOFF PASS helvellyn_isu-eco: 32 passed; not applicable: antenna, levels
    figures: ... bench_dispatch_blocked_per_kcycle=272 synth_cells=77764 ... power_mw=115.02
             period_ns=1.25 setup_slack_ns=0.04877 hold_slack_ns=0.002461 ...

  The figures equal the recorded rows of ``signoff.csv`` (the record
  checks above).
  Commit bbca0f9 holds the same sources, flow, configuration and bench as
  commit 4c9df0c; the commits after it change records, documents and the
  lookup-turn proof scripts in ``tests/mutants/`` only.
* Runs 23 and 24: ``make signoff`` in a clean clone of commit d7231d0 with
  ``build/`` a link to an empty cache folder (23:00 to 00:41; the two
  sign-off runs one after the other, proof scripts of record 13 running
  beside them on other cores). ``make`` rebuilt synthesis, both layouts,
  the views and the picture, then:

  - Run 23, ``signoff run --release`` of the frozen block: SIGNOFF PASS, 29
    passed; not applicable frozen, antenna, rebuilt, levels, faults; lock
    2 of 2, record 18 of 18.
  - Run 24, ``signoff run -D variant=eco --release`` of the late change:
    SIGNOFF PASS, 32 passed; not applicable antenna, levels; lock 2 of 2,
    rebuilt 5 of 5, frozen 4 of 4, faults 1 of 1, record 19 of 19, mutants
    2 of 2 with survivor 6 listed.
  - Own checks after them: as for runs 21 and 22 (``check-density`` fails,
    ``make`` ends in ``Error 2``; ``test-eco-frozen`` shows its bad cases
    failing).

  Figures as printed: setup +48.798 ps and hold +2.592 ps, power 114.85 mW,
  77,940 cells (run 23); setup +48.77 ps, hold +2.461 ps, power 115.02 mW,
  77,764 cells, ``bench_dispatch_blocked_per_kcycle`` 272 (run 24), equal
  to those of runs 21 and 22. Commit d7231d0 has the sources, flow,
  configuration and bench of commit bbca0f9.
* Runs 25 and 26: ``make signoff`` in a clean clone of commit e34838d, the
  release commit of 1.0.1, with ``build/`` a link to an empty cache folder
  (01:27 to 02:58; the two sign-off runs one after the other, CI of the
  same commit running beside them for its first 8 minutes). ``make``
  rebuilt synthesis, both layouts, the views and the picture, then:

  - Run 25, ``signoff run --release`` of the frozen block: SIGNOFF PASS, 29
    passed; not applicable frozen, antenna, rebuilt, levels, faults; lock
    2 of 2, bench 16 of 16, mutants 2 of 2, record 18 of 18.
  - Run 26, ``signoff run -D variant=eco --release`` of the late change:
    SIGNOFF PASS, 32 passed; not applicable antenna, levels; lock 2 of 2,
    rebuilt 5 of 5, frozen 4 of 4, faults 1 of 1, bench 16 of 16, mutants
    2 of 2 with survivor 6 listed (proven equivalent under the dispatch
    rules, record 13), record 19 of 19.
  - Own checks after them: all pass but ``check-density`` (cluster 0 lanes
    61.7%, cluster 1 lanes 61.1%, north west 60.0%, north east 60.7%);
    ``make`` ends in ``make: *** [Makefile:102: signoff] Error 2``.
    ``test-eco-frozen`` shows its two bad cases failing, as they must.

  Excerpt of the two verdicts, as printed, and the figures read from their
  ``report.json``::

    SIGNOFF PASS helvellyn_isu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helvellyn_isu-eco: 32 passed; not applicable: antenna, levels
    base: setup_slack_ns 0.048798  hold_slack_ns 0.002592  power_mw 114.85  synth_cells 77940
    eco:  setup_slack_ns 0.04877   hold_slack_ns 0.002461  power_mw 115.02  synth_cells 77764
          bench_dispatch_blocked_per_kcycle 272

  The figures equal those of runs 21 to 24 and the recorded rows of
  ``signoff.csv``. The commits after e34838d change records and documents
  only.
