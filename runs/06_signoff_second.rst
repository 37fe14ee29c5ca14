.. ============================================================================
.. 06_signoff_second.rst : Second whole sign-off run, after the fixes of run 05
.. ============================================================================

=================================
Run 06: second whole sign-off run
=================================

The fixes of run 05 (commits 50a0418, f876d43, e6edb0b, f7548fd) were in
this layout, but it does not stand for one commit. A trial of a lower global
placement density (0.56 in place of 0.60, judged and given up on the region
densities) was still in the settings when a date-based make rebuilt the
layout's stages, and the GDS in the run was streamed from the layout before
that rebuild. Both faults are of the working copy, not of a commit; the
stages have since been made to follow their inputs' content (commit
d2c2a81), so a check no longer rebuilds a layout behind the flow's back.

Configuration of commit 3fd2d07, RTL of commit 3b599fc, bench of commit
f7548fd. Results:

=============  ======================================================
Check          Result
=============  ======================================================
structure      7 of 7 (run 05: 3 of 7)
grid, ir       7 of 7 and 2 of 2; drop within 3% on both rails
crossings      3 of 3 (run 05: 2 of 4)
equiv, rtl     6 of 6 each (run 05: 4 of 7 each)
gatesim        24 of 24 (run 05: 12 of 24)
slack          36 of 36, corners 11 of 11, parasitics 3 of 3
electrical     12 of 13: ``res_valid[5]`` and ``res_valid[7]`` meet logic
               with no buffer
lvs            0 of 3: the GDS is not the database's (see above)
=============  ======================================================

The electrical miss is a fault of the flow. The placement stage skipped
ports whose loads were synthesis buffers, and timing repair later removed
two of those buffers. Fixed in commit 60765d3: every port that reaches a cell
gets its own kept buffer. The run was stopped during the timing audit of
clocks and constraints, to make room for run 07 on a layout of one commit.
