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
* Not run: the late change's whole sign-off run on commit 4c9df0c or later
  (about 100 minutes alone); CI on commit 4c9df0c. CI last passed on commit
  269981a (fresh clone, empty HOME, 792 s).
