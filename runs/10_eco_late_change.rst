.. ============================================================================
.. 10_eco_late_change.rst : The late change as an ECO on the frozen block
.. ============================================================================

==============================================================
Runs 10 to 13: the pass bound joined to the frozen block
==============================================================

``signoff run signoff/helvellyn_isu.toml -D variant=eco
-D layout=build/signoff_input09 -D eco_layout=build/signoff_input11
--record`` on a copy of the layout that ``make eco-finish`` built at commit
823b288: the frozen block's routed database of run 09, with the late change
of ``eco/`` joined to it. Run 11 gave no verdict: after 22 checks had passed
(lock, rebuilt, size, placement, structure, design, grid, crossings, bench,
coverage, equiv, frozen, macros, lvs, rtl, parasitics, electrical, slack,
corners, gatesim, drc and mutants; antenna not applicable), its main process
was killed by the kernel for lack of memory, while a release run of the
frozen block shared the machine. Run 12 repeated it alone on the same
files; it had passed 30 checks, its fault check and record still running,
when the session that ran it ended, and it gave no verdict.

Run 13 (``--out build/signoff_full13``), alone on the machine, judged the
same files from commit 78a67df, whose sources, flow and configuration are
those of 823b288 (only records and documents changed between them). It ends
in SIGNOFF PASS; its verdict lines::

  PASS  frozen       4 of 4 items passed, 754 s
  PASS  equiv        6 of 6 items passed, 598 s
  PASS  rtl          6 of 6 items passed, 1507 s
  PASS  slack        36 of 36 items passed, 1022 s
  PASS  electrical   13 of 13 items passed, 1012 s
  PASS  ir           2 of 2 items passed, 2470 s
  PASS  faults       1 of 1 items passed, 992 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS helvellyn_isu-eco: 31 passed; not applicable: antenna, levels, record

Its fault item reads: ``pass_bound_removed``: caught by
bench:run/test=review,bound: BENCH FAIL 11553000 ps: cycle 9242: micro-op
8106 on lane 0 was passed 41 times as a waiting head, bound 16 (H5, H6).
The record check writes the figures of a variant that had none
(``helvellyn_isu-eco`` rows of ``signoff.csv``); it compares them in later
runs.

Run 10, on the layout of commit ecab165, was stopped after its equivalence
check had failed::

  fail registers: 104 of 14319 registers' next states differ from the
  synthesised netlist: g_cluster[0].u_cluster.g_lane[0].u_lane.u_pass_bound
  .block_mask[0], ... and 99 more

All 104 new registers differed, so the fault was one they share: the core
reset is the inverted output of its synchronizer's second stage, and the
ECO had joined the register's value. The ECO now joins its complement
(commit 823b288), and run 11 judged the corrected layout.

The change
==========

A head waiting on a source is passed when a younger head of its lane issues.
Each strand counts its head's passes, and at 16 a registered mask keeps the
younger heads from the age select until the head issues (specification,
section 11; interface, rules H4 to H10). The mask enters each strand's
request through one AND gate, fed by the mask register's own output.

The RTL and bench changes are patches in ``eco/`` with one new module,
``eco/rtl/isu_lane_pass_bound.sv``; make applies them to a copy under
``build/eco/src``. The frozen RTL stays as it is: its synthesis today and the
netlist the frozen layout was built from are the same file (MD5
011a297f7cb341b4b8229e57cd3ebbd2), so the base variant's layout is the
signed-off one.

The starvation test, the last case of ``+test=review +bound``, on both::

  base: BENCH FAIL 137000 ps: starvation: head 2 on lane 0, ready from
        cycle 93, passed for the 17th time in cycle 109
        starvation: head ready from cycle 93, 16th pass in cycle 108, head
        issued in cycle 180 after 87 passes
  eco:  all 14 runs pass, with exactly 16 passes in the PB-0 cases on each
        lane

The configuration's ``[[fault]]`` takes the bound out of the eco RTL (the
mask never loads); in run 13 sign-off planted it in a copy and the bench
failed on it (above).

The ECO netlist and layout
==========================

No tool computes the functional patch. The change's RTL is synthesized with
the lanes' select, lookup and pass bound kept as modules (``make
eco-synth``), and ``flow/eco_patch.py`` takes from it only the eight pass
bound modules' cells. ``flow/eco_logic.tcl`` joins them to the frozen
database by the nets at the ports of the frozen select and lookup, which
placement kept by dont_touch, with one AND gate before each request of the
select and of the lookup, an inverter or a NOR gate where a frozen register
gives a value only inverted. New flops are scan flops with the names of the
RTL's registers. The sign-off ``equiv`` check proves the final netlist equal
to the change's resynthesized netlist, and ``rtl`` to its RTL.

``flow/eco.tcl`` then, on the frozen routed database:

- places each new cell at the centre of the cells it meets, then in the
  nearest late-change strip, but for the AND gates, which stay at the select
  and lookup they feed, and the mask registers with their next-state gates,
  which stay beside the heads;
- puts each new flop on the leaf of the lane clock's tree that drives the
  nearest frozen flop, on the nearest scan-enable leaf, and into the chain of
  a frozen flop within 40 um, the least grown chain first;
- legalizes the new cells with the frozen ones locked, repairs slew and
  timing on the new cells and nets alone, the frozen cells and nets held by
  dont_touch, and routes the touched nets incrementally; fill is restored.

The limit-repair stage of the frozen flow (``flow/eco_repair.tcl``) then
runs on it and writes the final views. The first layout, with the mask
registers in the strip, missed setup on them by 26 ps at SS on the flow's
extraction; held free, the hold repair rebuffered frozen SRAM write paths
and broke slew on them. Both were fixed in the script before this run.

==================================  ==========================================
Figure                              Run 11 (flow), run 13 (sign-off)
==================================  ==========================================
Cells added                         531 (104 scan flops, 8 x 2 AND gates, the
                                    pass bounds' logic, inverters); sign-off
                                    ``cells_added`` 531 (run 13)
Frozen cells moved, resized,        0, 0, 0; sign-off ``cells_moved``,
removed                             ``cells_resized``, ``cells_removed`` 0, 0,
                                    0 (run 13)
Unmoved share                       100.00% of 108,025 frozen standard cells
                                    (``make check-eco-frozen``, at least 97%)
Macros                              16 of 16 at the same place and orientation
Nets routed again                   711 by the flow's own count;
                                    sign-off ``nets_rerouted`` 797
                                    (run 13)
Sign-off timing (run 13)            setup +48.8 ps at SS, hold +2.5 ps at FF,
                                    worst slew 0.295 ns of 0.32, IR drop 2.69%
                                    and 2.48%, power 115.0 mW
Scan chains                         887 to 905 flops (2.03%), traced and
                                    shifted in simulation (run 10's layout)
Worst setup at SS (flow)            +39.4 ps; hold at FF +5.1 ps
==================================  ==========================================

The wake-up and select loop
===========================

Timed as in run 08, one corner a session on sign-off's parasitics of each
run (``scripts/report_paths.tcl``), mode ``func`` at SS:


=========================================  ==========  ==========
Worst path into                            Run 08      Run 11
=========================================  ==========  ==========
Ready bits of heads and next entries       +131.8 ps   +68.9 ps
(wake-up and select loop)
Mask register (new)                        --          +78.9 ps
Whole block                                +44.1 ps    +54.0 ps
=========================================  ==========  ==========

The loop loses 62.9 ps, on the lookup: its worst path now starts at a
lane's lookup turn register, in the strip, and runs through the lookup's new
AND gate, the lookup and the scoreboard read into a next entry's ready bit.
The synthesis estimate was 27.7 ps; the rest is the wire from the strip. The
select's own request gates are not on the worst loop path. The mask
register is fed from the grant and the age matrix's next state and meets
setup with +78.9 ps. Run 10's layout, with the reset joined wrongly, gave
+104.0 ps on the loop and +73.1 ps on the mask.

The picture ``layout_eco.png`` shows the new cells in red: in the strips
beside the inner SRAM columns, and the gates and mask registers between the
columns at the heads.
