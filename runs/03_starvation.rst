.. ============================================================================
.. 03_starvation.rst : The documented starvation, shown on the frozen design
.. ============================================================================

====================================================
Run 03: starvation of a head waiting on a remote tag
====================================================

``tb/run.sh --starvation --only starvation`` at commit dbe72a8. The test is
kept out of the twelve sign-off runs, because it fails on this design by
intent: a head of lane 0 waits on a multi-cycle result from lane 4, while a
chain in another strand of lane 0 is appended as it issues, so the lane's one
scoreboard lookup always goes to a refill. The check is the bound that the
late change adds (at most 16 younger micro-ops of the lane issue while the
head could issue)::

  BENCH FAIL 147000 ps: starvation: head 2 on lane 0, ready from cycle 101,
    passed for the 17th time in cycle 117
  starvation: head ready from cycle 101, 16th pass in cycle 116, head issued
    in cycle 188 after 87 passes

The head issued only once the chain ended, after 87 passes.
