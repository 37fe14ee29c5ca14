.. ============================================================================
.. 11_release.rst : Release runs of both variants and the rebuild from a clean
..                  checkout
.. ============================================================================

==============================================================
Runs 14 and 15: release bars, and a rebuild from a clean clone
==============================================================

Run 14: the frozen block under the release bars
===============================================

``signoff run signoff/helvellyn_isu.toml -D variant=base
-D layout=build/signoff_input09 --release --out build/signoff_release_base``,
alone on the machine, on the layout of run 09. It started from the files
of commit 78a67df with run 13's figures already written to
``runs/signoff.csv`` (committed in 722b972); the sources, flow and
configuration are those of commit 823b288 in all of them. Verdict::

  SIGNOFF PASS helvellyn_isu-base: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults

``report.json`` gives ``release`` true and no check left unrun. The record
check now compares: its 18 items pass, each of the 16 figures equal to the
one that run 09 wrote to ``runs/signoff.csv`` (setup slack 0.048798 ns, hold
slack 0.002592 ns, power 114.85 mW, cell area 14,289 um\ :sup:`2`). Frozen,
rebuilt and faults have nothing to judge in this variant, for the reasons
given in the run 09 record.

The release bars judge the sign-off checks. The project's own rows in
``signoff/pending`` (``check_density`` and ``cells``) are not sign-off keys,
so the release run does not judge them: the region density ceiling stays
open in the project's own check, as the README says.

Run 15: the changed block under the release bars
================================================

``signoff run signoff/helvellyn_isu.toml -D variant=eco
-D layout=build/signoff_input09 -D eco_layout=build/signoff_input11
--release --out build/signoff_release_eco``, alone on the machine, from the
files of commit 18e18c2 (sources, flow and configuration those of commit
823b288), on the layout of run 13.

Verdict::

  SIGNOFF PASS helvellyn_isu-eco: 32 passed; not applicable: antenna,
  levels

``report.json`` gives ``release`` true and no check left unrun. The record
check compares the figures that run 13 wrote: 18 items pass (setup slack
0.04877 ns, hold slack 0.002461 ns, both as recorded). The frozen check
again counts 531 cells added, 0 moved, 0 resized, 0 removed and 797 nets
routed again; the rebuilt check finds the committed LEF, the three Liberty
models and the pin order equal to those just built; the fault check catches
the bound taken out (the bench's ``+test=review +bound`` run: micro-op 8106
on lane 0 passed 41 times as a waiting head, bound 16).

The rebuild from a clean clone
==============================

A clone of commit 18e18c2 into an empty folder, with ``build/`` a link to an
empty cache folder, ran the build part of ``make signoff``
(``make finish eco-finish eco-views eco-picture``: both syntheses, the
frozen flow to GDS, the late change on it, the views) in 27 minutes, beside
run 14, and then its own checks (``make -k`` with the ``OWN_CHECKS`` and
``ECO_CHECKS`` of the Makefile) in 3 minutes. Compared with the files that
runs 13 and 14 judged:

===============================  =============================================
Files                            Result
===============================  =============================================
``build/pnr/final``: DEF,        the same bytes (MD5)
netlist, database
``build/eco_pnr/final``: DEF,    the same bytes (MD5)
netlist, database
GDS of both layouts and of the   the same layout by KLayout's ``LayoutDiff``
views                            (the files differ only in their time
                                 stamps); the same comparison reports the
                                 frozen and the changed GDS as different
``build/views``: LEF, Liberty    the same bytes (MD5)
per corner, SPEF, netlist, SDC,
pin order
===============================  =============================================

All own checks passed but the region density check, which failed as listed
in ``signoff/pending`` (cluster 0 lanes 61.7%, cluster 1 lanes 61.1%, north
east 60.7%, north west 60.0%); the late change's frozen-share check passed
on the layout (100.00% of 108,025, 16 of 16 macros) and failed on its two
bad cases, as its test expects; both chain sets shifted in simulation.

The two sign-off runs of ``make signoff`` were not run in that clone: each
takes about 90 minutes alone, and two at once do not fit in the machine's
memory. They would judge the same files as runs 13 and 14.
