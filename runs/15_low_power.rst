.. ============================================================================
.. 15_low_power.rst : Runs of the low-power revision helvellyn_isu_lp
.. ============================================================================

=====================================================
Record 15: hold cells, SRAM clock power and densities
=====================================================

The revision ``helvellyn_isu_lp`` is the late change's RTL with each SRAM
port clocked through its own gate (``lp/rtl.patch``), placed and routed anew
in release 1.0's outline. Runs 27 to 31 are layouts of its flow, runs 32 and
33 sign-off runs of run 30's layout. Every flow run took 5 to 7 minutes on 8
threads; a clean clone rebuilt run 30's DEF, netlist and views byte for byte
(16.6 minutes for all three levels).

1. Flow runs
============

The table gives each flow run with its change and its figures: hold cells
from ``make hold-classes`` on the final database, setup and hold from the
flow's own extraction after detailed routing, the edges of the global route
over the capacity that the 25% layer adjustment leaves (none is over its
real track count in any run), and the worst region density of the placed
design (``scripts/check_floorplan.tcl``).

=====  ==============================================  =====  ======  ======  ======  =========
Run    Change                                          Hold   Setup   Hold    GR      Worst
                                                       cells  ps      ps      edges   region
=====  ==============================================  =====  ======  ======  ======  =========
27     SRAM gates at their pins, chains stitched       5,880  +22.9   +9.5    --      62.1%
       again in leaf order after the tree
28     27, repair pads only ends that miss the hold    3,586  +24.2   +5.0    2,085   70.6%
       margin, late-change strips taken out
29     28 with the strips kept                         2,833  +37.9   +5.0    1,131   62.1%
30     29 with every pin placed as in the late         3,742  +19.2   +5.1    1,374   62.7%
       change's layout (the layout signed off)
31     30, strips out, uniform density, no repair      --     --      --      --      70.3%
       in global placement (placement only)
=====  ==============================================  =====  ======  ======  ======  =========

Run 29's pins were those that the pin placer chose for the revision's
netlist: its pin order file differed from release 1.0's at line 2. From run
30 on, ``lp/flow/pins_frozen.tcl`` gives every signal pin the layer, shape
and place that it has in the late change's routed DEF, and the views' pin
order and LEF pins equal release 1.0's (sign-off ``frozen``: ports, pins,
pin order, outline, 0 changes each). The pins moved the placement, which
explains the spread between runs 29 and 30.

2. Hold cells by class
======================

The count (``scripts/count_hold_cells.tcl``) follows each hold cell to the
ends it delays and from the cell that drives it, at FF with placement
parasitics. Skew is the capture clock's arrival less the launch clock's
(midway between early and late) over the ends that hold cells delay, and the
common path is the number of clock cells shared by launch and capture.
Release 1.0 is the frozen block's routed layout (run 08's, rebuilt in run
25), the revision run 30's.

===============  ======  =====  ===========  ======  ======  =====  ===========  ======
Class            Release 1.0                             Revision (run 30)
---------------  ----------------------------------  ----------------------------------
\                Cells   Ends   Skew mean /  Common  Cells   Ends   Skew mean /  Common
                                max ps       path                   max ps       path
===============  ======  =====  ===========  ======  ======  =====  ===========  ======
Scan link        9,126   6,219  0.7 / 19.6   2.60    712     667    2.7 / 17.5   2.72
Port             2,545   1,258  --           --      2,122   1,185  --           --
SRAM input       1,653   892    22.8 / 47.7  2.54    578     450    -2.5 / 13.0  2.43
Register pair    703     696    1.9 / 14.7   2.40    274     267    3.2 / 11.5   2.15
Clock crossing   46      19     2.3 / 9.2    0       56      14     5.0 / 16.6   0
Total            14,073                              3,742
===============  ======  =====  ===========  ======  ======  =====  ===========  ======

Cells that delay ends of two classes are counted once, in the order SRAM
input, port, clock crossing, scan link, register pair: 215 in release 1.0,
18 in the revision. Release 1.0's scan-link skew is sampled over 2,000 of
6,221 pairs. A port path has a register at one end only, so it has no skew.

Scan links. Release 1.0 stitched the chains by location before the tree.
The skew of the ends that kept hold cells is small on average, but nearly
every scan input was padded: the repair aimed 5 ps past the margin and also
padded ends that met it narrowly, and a scan link (QN to SI of a neighbour,
29 ps of clock to output at FF against 8 ps of uncertainty and up to 15 ps
of hold time) meets it narrowly. The revision stitches the chains again after
the tree in clock-leaf order (``lp/flow/scan_restitch.tcl``): 1,431 leaves,
so 1,431 of the 14,306 links join two leaves, 16 chains of 884 to 903 flops
(2.1% spread), 5 lockup latches. With the chains restitched alone (run 27)
the scan links kept 1,353 cells; with the repair padding only ends that
miss its margin (``tools/pnr_options.tcl``, from run 28) 712 are left.

SRAM inputs. The gates at the pins bring the SRAM clock from 72 ps after
the launching W registers (release 1.0's worst write path at FF) to 35 ps
after them on the worst write path, and the pins arrive from 20.9 ps before
to 7.3 ps after the W registers' mean arrival (FF, sign-off parasitics of run
32, ``make sram-clock-lp-FF``). The class falls from 1,653 to 578 cells.

Ports. The input budgets count from the mean arrival's early edge at a
reference register, and an input register is captured on its own late
edge: with 5% derates and the registers within 26 ps of the mean, each input
register still needs about 45 ps of delay at FF (two HB3 cells on
``disp_uop[5]``). This class is set by the port budgets and the derates and
was left as it is.

3. SRAM clock gates
===================

Each SRAM port has its own gate (ICGx5 in the RTL; the tree's repair sized
24 of them to ICGx6p67DC and 8, on the payload SRAMs whose gates hang
directly on the lane gate, to SLVT ICGx8DC). The stage's check found each
of the 32 pins on its own gate before and after the tree. ``make
test-sram-gate-check`` runs release 1.0's tree script on run 30's placed
database: it hangs both pins on one buffer pair, and the check then fails
on all 32 pins (for instance ``...u_payload_sram.u_macro/rclk: its gate
...u_read_clock_gate.g_strong.u_icg drives 2 pins``), as it must.

The table gives the SRAM clock pins' slew from ``make sram-clock-lp-CORNER``
on run 32's parasitics. The clock slew limit is 60 ps at TT.

======  ============  ==================
Corner  All 32 pins   Worst pin
======  ============  ==================
SS      34.0-42.1 ps  c0l3 tag ``rclk``
TT      24.9-28.8 ps  c0l3 tag ``rclk``
FF      18.1-22.2 ps  c0l3 payload ``wclk``
======  ============  ==================

The table gives the worst hold slack at FF into each SRAM group's write
pins on run 32's parasitics (``build/sram_clock_lp/lp_FF_groups.csv``); the
rule is release 1.0's +2.6 ps.

=========  ========  ========  ========
SRAM       wdata ps  waddr ps  wen ps
=========  ========  ========  ========
c0l0 tag   6.4       5.5       99.6
c0l1 pay.  7.2       3.1       62.2
c0l3 tag   3.5       7.0       10.7
c1l0 tag   4.5       4.9       25.9
c1l3 tag   5.7       5.3       10.9
others     >= 7.1    >= 6.8    >= 17.3
=========  ========  ========  ========

The worst is +3.1 ps (waddr of c0l1 payload), over the rule. The worst read
data setup at SS is +131.7 ps (c0l3 tag into ``head_ready``; release 1.0:
+188.6 ps), the worst read address setup +301.9 ps.

4. Power
========

The table splits each run's sign-off power on the bench's workload
(``scripts/power_breakdown.py`` on the run's ``power/instances.tsv``, at the
sign-off's power corner): run 25 for release 1.0's frozen block, whose power
figure equals run 09's, and run 32 for the revision.

=========================  ===========  ==========
Part                       Release 1.0  Revision
=========================  ===========  ==========
SRAM clock pins            68.92 mW     20.44 mW
SRAM estimate (1.2 mW x    19.20 mW     19.20 mW
16)
SRAM leakage               2.06 mW      2.06 mW
SRAM read data             0.03 mW      0.03 mW
Clock tree and gates       4.54 mW      4.43 mW
Registers                  7.23 mW      7.42 mW
Hold cells                 0.96 mW      0.52 mW
Logic                      11.91 mW     11.84 mW
Total (``power_mw``)       114.85 mW    65.95 mW
=========================  ===========  ==========

The SRAM clock pins are clocked in 29.7% of the edges they saw in release
1.0 (20.44 of 68.92 mW). The standard cells take 24.2 mW against 24.6 mW:
the registers (the late change's flops) add 0.19 mW, and the hold cells and
the clock tree save 0.55 mW.

5. Region density
=================

The project's check holds every floorplan region at the plan's ceiling of
about 60% on the placed design. The three placements above give the table.

==================  =======  =======  =======
Region              Run 30   Run 28   Run 31
==================  =======  =======  =======
Cluster 0 lanes     62.7%    70.6%    70.3%
Cluster 1 lanes     61.7%    69.2%    69.0%
Centre              55.0%    56.6%    56.7%
South band          59.5%    55.7%    56.5%
North west          60.4%    58.1%    57.9%
North centre        60.4%    58.3%    58.0%
North east          60.9%    57.6%    56.7%
==================  =======  =======  =======

Run 30 keeps release 1.0's late-change strips (partial blockages of 30%
beside the inner SRAM columns during global placement). Run 28 takes them
out, since the change is in the RTL: the lane logic then packs beside the
SRAMs to 70%. Run 31 also places at uniform density and keeps global
placement's repair out of the netlist (619 um\ :sup:`2` less area than run
30 after global placement, 70 less after the next stage's repair): the
lanes stay at 70%. The cause is
the cell area, not the spread: the seven regions hold 13,163 um\ :sup:`2` of
placed cells and taps in 21,689 um\ :sup:`2` of rows, 60.7% on average, so
no placement of this netlist meets 60% in every region. The hold cells that
the revision saves are added after placement and do not change this. The
item stays open in ``signoff/pending`` (``lp_check_density``); run 30's
placement, with the fewest regions far over the ceiling, is the one kept.

6. Global routing
=================

Run 30's global route has no gcell edge over its real track count, as in
release 1.0. 1,374 edges exceed the capacity that the 25% layer adjustment
leaves (``10_global_route.congestion.rpt``; release 1.0: 1,319), in the
same places as release 1.0's: along the inner SRAM columns beside the
keep-out and at the keep-out's corners, where the macro places that the
drop-in keeps bring the pin channels' routes and every route between the
clusters. Detailed routing ended with 0 violations. The item stays open
(``lp_global_route_reserve``); no attempt was made on it beyond the three
placements above.

7. Sign-off runs
================

Run 32, ``signoff run signoff/helvellyn_isu_lp.toml`` on run 30's layout
(04:30 to 05:36): 31 passed, failed record (runs/signoff.csv had no row of
the level yet), not applicable antenna and levels, so SIGNOFF FAIL. Its
figures::

  synth_cells=78386 cell_area_um2=13680 power_mw=65.946 period_ns=1.25
  setup_slack_ns=0.008695 hold_slack_ns=0.002371 clock_skew_ns=0.0596
  port_skew_ns=0.0261 clock_slew_ps=43.247 bench_dispatch_per_kcycle=4000

The worst setup path is ``wake_tag[50]`` into cluster 1's
``wake_broadcast[2]`` (+8.7 ps at SS; release 1.0: +48.8 ps on a
``wake_*`` input), the path that the specification keeps at about 50 ps
of margin with its register at the pin. The worst hold is +2.4 ps at FF in
both modes. Goals: power 65.946 mW (at most 90), cell area 13,680
um\ :sup:`2` (at most 13,900), both passed; frozen 4 of 4, rebuilt 5 of 5,
faults 1 of 1 (the pass bound taken out of the revision's copy fails the
bench), mutants 2 of 2 with survivor 6 (the lookup turn's reset, record 13)
listed, coverage 3 of 3, equiv 6 of 6.

Run 33 is the same run with ``--record`` (section 8).

8. Record run
=============

Run 33, ``signoff run signoff/helvellyn_isu_lp.toml --record`` on the same
layout (05:38 to 06:57, beside the clean-clone builds and CI of record 16):
SIGNOFF PASS, 31 passed, not applicable antenna, levels and record (the run
wrote the level's first 17 rows of ``runs/signoff.csv``). Its figures equal
run 32's::

  SIGNOFF PASS helvellyn_isu_lp: 31 passed; not applicable: antenna, levels, record
  figures: ... synth_cells=78386 ... cell_area_um2=13680 ... power_mw=65.946
           period_ns=1.25 setup_slack_ns=0.008695 hold_slack_ns=0.002371 ...

9. Own checks
=============

``make lp-checks`` on run 30's layout (in a clean clone, whose layout is
byte for byte the one of run 32): floorplan, cells (SLVT 3.71% of 95,607
cells, 89.40% of the registers behind a clock gate, against release 1.0's
89.3%), scan chains (16, 886 to 903 flops, 1.92% spread), scan-enable tree
(worst 180.9 ps at SS against 288 ps), SRAM gates, scan shift through every
chain, four-state reset check (283 cycles), the gated wrapper's bench and its
four faulty wrappers, and the SRAM gate check's failing case all pass. Two
fail and are listed in ``signoff/pending``: the region density (section 5)
and the clock skew. The core clock's skew is 40.0 ps after the tree and
62.1 ps at SS on the final layout, over the project's own 60 ps: the latest
registers are steering's W registers of lane 6 (``u_steer.g_write[6]``, 313
ps against a mean of 285.5 ps), which launch into that lane's SRAMs. The
sign-off clocks check, which sets no skew limit on the whole tree, passes
with 59.6 ps, and hold at FF is met.

10. Not run or not checked
==========================

The port class was not worked on. The tag SRAM's read port is enabled only
for refills, and the workload is release 1.0's bench; the power on another
workload was not measured. The SRAM views are typical only, so the SRAM
figures at SS and FF rest on that view.
