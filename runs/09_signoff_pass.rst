.. ============================================================================
.. 09_signoff_pass.rst : Whole sign-off run of the frozen block, passed
.. ============================================================================

=============================================
Run 09: the frozen block signed off
=============================================

``signoff run signoff/helvellyn_isu.toml -D layout=build/signoff_input09
--record`` on the same layout as run 08 (RTL of commit 3b599fc, flow of
commit 799e4ad, bench of commit f7548fd), with run 07's slew row taken off
``signoff/pending`` (commit 9b248a6). Verdict::

  SIGNOFF PASS helvellyn_isu-base: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The figures are those of run 08, which judged the same files; the record in
``08_signoff_closure.rst`` gives the slew and density work, the paths by
class and the figures before and after. ``runs/signoff.csv`` is renewed from
this run.

The checks that had nothing to judge, with the reasons the run printed:

==========  ================================================================
Check       Reason
==========  ================================================================
frozen      the configuration freezes nothing (the base variant keeps no
            start; the late change's variant does)
antenna     the kit has no antenna rules
rebuilt     no ``[[rebuilt]]`` view is listed (the views are the late
            change's, checked in its variant)
levels      no macro is a hardened block with a gds and no netlist
faults      no ``[[fault]]`` is listed for this run (the project's fault
            belongs to the late change's variant)
record      16 figures were written to ``runs/signoff.csv``, not compared
==========  ================================================================

Own checks on the same layout are listed in the run 08 record; the region
density ceiling stays open there, in ``signoff/pending``.
