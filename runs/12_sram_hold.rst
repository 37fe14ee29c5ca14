.. ============================================================================
.. 12_sram_hold.rst : Clock arrival at the SRAMs and the worst hold path of
..                    both variants
.. ============================================================================

==================================================================
The worst hold path ends at a tag SRAM: the SRAMs' clock arrival
==================================================================

The worst hold path of both signed-off layouts runs into a tag SRAM's write
data at FF: +2.6 ps in run 09 (frozen block) and +2.46 ps in run 13 (late
change), from ``u_steer.g_write[4].uop_q[42]`` to ``wdata_in[42]`` of
``g_cluster[1].u_cluster.g_lane[0].u_lane.u_tag_sram.u_macro`` (lane 0 of
cluster 1, "c1l0 tag" below). Sign-off's report of run 09
(``build/signoff_full09/timing/func/FF/hold.rpt``), in short::

  launch clock at u_steer.g_write[4].uop_q[42]/CLK        145.6 ps (early)
  capture clock at ...u_tag_sram.u_macro/wclk             217.3 ps (late)
    ... u_lane_gate.u_icg/GCLK 166.6, sram_clock_trunk_10/Y 181.6,
        sram_clock_leaf_10/Y 209.1, wire 8.2
  clock uncertainty 8.0, clock reconvergence pessimism -6.3,
  library hold time 50.0 (the SRAM's view, at every corner)
  slack (MET)                                             +2.6 ps

The capture clock at the SRAM comes 71.8 ps after the launch clock. This
record finds where those 71.8 ps come from, whether the clock tree was built
to give them, and what they do to the SRAMs' other paths.

What was run
============

``make -j2 report-sram-clock SRAM_CLOCK_SPEF_base=build/signoff_full09/parasitics
SRAM_CLOCK_SPEF_eco=build/signoff_full13/parasitics`` (target in
``flow/flow.mk`` and script ``scripts/report_sram_clock.tcl`` of commit
d7a04e0, run before that commit on the same script; without the two
settings the target reads the parasitics of the runs that ``make signoff``
writes), output in ``build/sram_clock``. It runs
laypnr once for each variant and corner, six sessions, two at a time with two
threads each. Each session loads one corner's Liberty (LVT and SLVT cells,
the RVT buffer that the constraints name as driver, and the SRAM's view,
which is typical only, so the SRAM's own delays and checks are the same at
every corner), the routed database, ``constraints/func.sdc`` with the clocks
propagated, and sign-off's parasitics of the run that judged the layout:

=======  ============================  ===========================================
Variant  Routed database               Parasitics (CORNER.spef)
=======  ============================  ===========================================
base     ``build/pnr/final.odb``,      ``build/signoff_full09/parasitics``
         flow of commit 799e4ad        (run 09)
eco      ``build/eco_pnr/final.odb``,  ``build/signoff_full13/parasitics``
         commit 823b288                (run 13)
=======  ============================  ===========================================

The databases are the files that were copied to ``build/signoff_input09``
and ``build/signoff_input11`` (same MD5, 45e2e822... and 5c6be7b1...), and
their DEF files are those that runs 09 and 13 read. Sign-off's extraction has
one set of rules, so the three SPEF files of a run are the same file. Every
net with a load is annotated; the 55 unannotated drivers drive nothing. The
session times the worst path above at +2.56 ps (base) and +2.43 ps (eco),
against sign-off's +2.59 and +2.46 ps, with the same launch, capture and
pessimism figures.

Arrivals are those of the rising edge of ``clk`` at a clock pin, midway
between early and late (as ``scripts/check_clocks.tcl`` counts them), unless
early or late is named. For each of the 16 SRAMs the script reports the
rclk and wclk pins; the registers on the tree of the lane clock gate that
feeds the SRAM ("lane"); the registers whose paths end at wdata_in,
waddr_in, wen_in, raddr_in and ren_in; the registers that capture
rdata_out; and the worst hold and setup slack of each group. Each session
writes ``VARIANT_CORNER_groups.csv``, ``VARIANT_CORNER_clock.csv`` and
``VARIANT_CORNER.txt``.

For comparison, ``make -j2 sram-clock-base-FF sram-clock-eco-FF
SRAM_CLOCK_SPEF_base= SRAM_CLOCK_SPEF_eco= SRAM_CLOCK_DIR=build/sram_clock_flow``
timed the same layouts at FF on the flow's own extraction (no coupling
capacitance): the worst path then reads +7.9 ps (base) and +7.7 ps (eco),
above the 5 ps hold margin that repair kept after routing.

How the SRAM clocks are built
=============================

``flow/cts.tcl`` takes the SRAM clock pins off their nets before the tree is
built, and hangs them on the lane's gated tree afterwards::

  # The tree builder puts macros on a tree of their own, clocked well ahead of
  # the lane registers that the SRAMs exchange data with. Their clock pins are
  # taken off and hung on the lane's register tree once it stands.
  ...
  # Each SRAM gets two buffers of its own, fed from the root of its lane's
  # gated tree: one beside the lane's clock gate, which then sees one input
  # more and no long wire, and one beside the SRAM's pins, which drives their
  # load. The SRAMs then clock 5 to 30 ps after the lane registers' mean.

The tree builder is called with ``-max_skew 40`` and no skew on purpose
(no ``-may_skew`` or ``-useful_skew``); neither the script nor the
constraints set a latency on any SRAM pin. The stage's log
(``build/pnr/8_cts.log``)::

  SRAM clock pins taken off: 32
  [INFO CTS-0911] The tree is balanced: 48 ps are kept back for what cells,
    legalizing and routing may add to a tree with skew on purpose ...
  [INFO CTS-0901]  Latency 265.6 - 301.1 ps, skew 35.5 ps, largest slew at
    a register 60.1 ps, wire 46355 um
  SRAM g_cluster\[1\].u_cluster.g_lane\[0\].u_lane.u_tag_sram.u_macro: clock
    from _015284_ through sram_clock_trunk_10 and sram_clock_leaf_10

Its ``report_clock_latency`` after the tree already names the two ends of
this path: the least latency of ``clk`` at a register of the same steering
write group, ``u_steer.g_write[4].uop_q[84]/CLK``, and the greatest at c1l0
tag's ``rclk``.
The specification (section 6, Clocking) says only that the SRAM clock pins
hang on the register tree of their lane, not on a separate macro tree; its
section 10 (Timing budgets) plans about 50 ps of hold into the SRAMs, with
room around each macro for hold buffers. Neither the specification nor the
flow asks for a later SRAM clock for the read paths or any other.

The SRAM arrivals are thus not a target of the tree builder, which never
saw the SRAM pins and built a balanced register tree; they are what the two
fixed buffers, the wire between them and the SRAM pins' load (two pins of
25 fF each) give. The comment's 5 to 30 ps is the outcome the script
expected, not a bound that anything enforces.

Clock arrivals
==============

The run above, ``build/sram_clock/*.txt``, in ps. "SRAM
less lane" is the SRAM pin's arrival less the mean of the registers on its
lane gate's tree; "SRAM less clk" less the mean of all 14,139 (base) or
14,243 (eco) registers of ``clk``.

=======  ======  ===============  ===========  ============  ============  ============  ============
Variant  Corner  clk registers,   SRAM clock   SRAM less     SRAM less     Registers     Registers
                 mean             pins         lane          clk           feeding the   taking read
                                                                           SRAMs         data
=======  ======  ===============  ===========  ============  ============  ============  ============
base     SS      254.9 to 305.9,  296.6 to     -0.6 to       +13.0 to      268.7 to      268.6 to
                 283.6            332.5        +36.0         +49.0         305.9         300.5
base     TT      191.4 to 230.5,  219.6 to     -0.1 to       +9.5 to       196.1 to      196.9 to
                 210.1            248.0        +27.1         +37.9         227.7         223.9
base     FF      153.4 to 189.5,  177.8 to     +0.1 to       +7.9 to       153.4 to      157.7 to
                 169.9            201.7        +22.4         +31.8         185.7         181.9
eco      SS      254.9 to 308.2,  296.9 to     -4.1 to       +13.1 to      268.9 to      268.8 to
                 283.8            332.8        +32.2         +49.0         306.4         306.4
eco      TT      191.5 to 230.6,  219.8 to     -2.6 to       +9.5 to       196.3 to      197.0 to
                 210.3            248.2        +24.3         +37.9         227.8         226.6
eco      FF      153.4 to 189.5,  177.9 to     -1.2 to       +7.9 to       153.4 to      157.7 to
                 170.1            201.8        +20.1         +31.7         185.7         183.9
=======  ======  ===============  ===========  ============  ============  ============  ============

The SRAM pins clock 7.9 to 31.8 ps after the mean of the clock's registers
at FF and 13.0 to 49.0 ps after it at SS; the latest SRAM comes 12.2 ps (FF)
to 26.6 ps (SS) after the latest register. The late change moves the SRAM
pins by 0.3 ps at most; its new flops on the lane trees move the lane means.

Per SRAM at FF, base (``build/sram_clock/base_FF.txt``; gate: the lane clock
gate's output; wire: trunk buffer to leaf buffer, um)::

  sram            gate    sram    lane offset   wire
  c0l0_payload   144.5   189.4   169.1  +20.3   47.4
  c0l0_tag       144.5   181.6   169.1  +12.5    9.1
  c0l1_payload   140.5   181.0   164.6  +16.4   24.1
  c0l1_tag       140.5   185.2   164.6  +20.7   51.4
  c0l2_payload   151.9   189.7   176.5  +13.2   23.8
  c0l2_tag       151.9   194.1   176.5  +17.5   51.5
  c0l3_payload   135.5   177.8   177.1   +0.7   22.6
  c0l3_tag       135.5   181.9   177.1   +4.8   46.6
  c1l0_payload   153.8   196.0   179.3  +16.7   18.5
  c1l0_tag       153.8   201.7   179.3  +22.4   63.0
  c1l1_payload   148.8   190.5   174.1  +16.4   34.1
  c1l1_tag       148.8   196.0   174.1  +21.9   62.7
  c1l2_payload   146.3   185.1   173.5  +11.6   30.6
  c1l2_tag       146.3   189.2   173.5  +15.6   61.0
  c1l3_payload   142.0   183.4   182.7   +0.7   15.9
  c1l3_tag       142.0   182.8   182.7   +0.1   29.9

From the lane gate, the SRAM branch (trunk buffer, wire, leaf buffer driving
both pins) takes 37.1 to 47.9 ps at FF and 65.2 to 81.9 ps at SS; the lane's
own tree under the same gate reaches its registers' mean in 24.1 to 41.7 ps
(FF) and 42.7 to 72.0 ps (SS). The trunk sits within 2 um of the gate and
the leaf 1.6 to 14.5 um from the SRAM's clock pin, so the wire between them
spans the distance from the lane gate to the SRAM's pins: 9 to 63 um. Over
the 16 SRAMs the branch delay follows that wire (correlation 0.78 to 0.81 at
each corner). c1l0 tag has the longest wire, 63 um from a gate placed 28 um
east and 32 um south of its clock pin, and the latest clock.

The 71.8 ps of the worst path
=============================

Arithmetic on the reported arrivals at FF, base (``base_FF_groups.csv`` and
``base_FF_clock.csv``):

===================================================  =======  ================================
Part                                                 ps       Made by
===================================================  =======  ================================
SRAM pin above its lane registers' mean              +22.4    the SRAM branch: two buffers,
(201.7 less 179.3)                                            63 um of wire, 50 fF of pins
Lane c1l0 registers' mean above the clock mean       +9.4     the balanced register tree
(179.3 less 169.9)
Clock mean above the launch register                 +13.1    the balanced register tree
(169.9 less 156.8)                                            (skew 36.1 ps over all
                                                              registers, limit 40)
Late capture above the SRAM's midway arrival         +15.7    derates (5%) and late slews,
(217.4 less 201.7)                                            not shared by the launch
Launch register's midway above its early arrival     +11.2    the same, early side
(156.8 less 145.5)
Capture less launch                                  71.8     of which pessimism removal
                                                              gives back 6.3
===================================================  =======  ================================

About a third of the skew is the SRAM branch, a third the spread of a
balanced tree between a steering register near its early end and a lane
near its late end, and a third on-chip variation on the clock paths that
the two do not share. The launching registers are not the lane's: the
write data comes from the steering unit's write registers
(``u_steer.g_write[4]`` for lane 0 of cluster 1), whose 64 registers feeding
this SRAM arrive at 154.4 to 167.0 ps, mean 160.3 ps, at FF.

The same path is the worst into this SRAM's write data at every corner:
late capture less early launch is 96.6 ps at SS (hold +91.0), 80.5 ps at TT
(+35.3) and 71.8 ps at FF (+2.6). FF binds: there the hold buffers are
fastest, while the SRAM's typical view keeps its hold time at 50 ps.

After the tree, the stage ``9_cts_repair`` found its worst hold miss at a
write data pin of the same lane's payload SRAM (``-60.595`` at
``...u_payload_sram.u_macro/wdata_in[10]``, ``build/pnr/9_cts_repair.log``)
and inserted 9,345 hold buffers in three passes (474, 5 and 8,866). Of the
layout's 14,073 hold cells, 1,453 lie in the fan-in of the SRAMs' write data
pins, 162 in that of the write addresses, 35 of the write enables, 75 of the
read addresses and 8 of the read enables (counted per SRAM, the same in both
variants).

Slack of the SRAM groups
========================

Worst hold / setup slack over the 16 SRAMs, ps (``build/sram_clock``):

=======  ======  ==============  ==============  ==============  ==============  ==============  ==============
Variant  Corner  Write data      Write address   Write enable    Read address    Read enable     Read data
=======  ======  ==============  ==============  ==============  ==============  ==============  ==============
base     SS      67.3 / 571.3    69.6 / 391.2    82.7 / 745.6    83.1 / 259.2    74.8 / 505.9    156.3 / 188.6
base     TT      35.3 / 716.4    32.3 / 626.0    41.8 / 871.0    40.6 / 512.3    38.3 / 686.9    166.7 / 416.1
base     FF      2.6 / 756.8     10.5 / 763.4    16.5 / 945.6    16.0 / 657.6    15.9 / 789.9    174.3 / 531.7
eco      SS      67.8 / 571.3    69.8 / 391.5    82.6 / 745.7    83.0 / 228.2    75.2 / 450.9    156.6 / 192.7
eco      TT      35.1 / 713.0    32.4 / 626.2    41.7 / 871.0    40.6 / 489.1    38.6 / 647.5    166.9 / 416.9
eco      FF      2.4 / 753.6     10.6 / 763.6    16.4 / 945.6    16.0 / 639.6    16.0 / 759.4    174.5 / 531.6
=======  ======  ==============  ==============  ==============  ==============  ==============  ==============

The worst read address setup is c1l0 tag's at SS: 259.2 ps in the base and
228.2 ps in the eco variant, whose AND gates sit in front of the select. The
worst read data setup is 188.6 ps, c0l2 tag's at SS.

The SRAM clock at the registers' mean
=====================================

Arithmetic, not timed: the slack if each SRAM's clock pins came at the mean
arrival of the registers of the group. Moving the SRAM clock earlier by that
shift takes it from the setup of paths into the SRAM and gives it to their
hold; paths out of rdata_out gain it on setup and lose it on hold.
Pessimism removal and slew changes are left out; the SRAM's arrival is the
mean of its rclk and wclk pins, which differ by less than 0.1 ps. Worst over
the 16 SRAMs as timed, then as it would be, ps:

=======  ======  ==================  ==================  ==================  =================
Variant  Corner  Shift (SRAM less    Write data hold,    Read address        Read data setup,
                 the group's mean)   timed to mean       setup, timed to     timed to mean
                                                         mean
=======  ======  ==================  ==================  ==================  =================
base     SS      +2.9 to +49.0       67.3 to 76.6        259.2 to 220.9      188.6 to 213.6
base     TT      +1.8 to +41.9       35.3 to 52.7        512.3 to 483.6      416.1 to 432.5
base     FF      +1.2 to +41.3       2.6 to 27.7         657.6 to 634.0      531.7 to 544.3
eco      SS      -0.8 to +48.9       67.8 to 76.9        228.2 to 192.3      192.7 to 213.3
eco      TT      +0.1 to +42.0       35.1 to 53.0        489.1 to 462.1      416.9 to 432.2
eco      FF      +0.3 to +41.4       2.4 to 27.7         639.6 to 617.3      531.6 to 544.0
=======  ======  ==================  ==================  ==================  =================

The later SRAM clock adds 22 to 38 ps to the worst read address setup, which
does not need it (without it, 192.3 ps would be left at SS in the eco
variant, 220.9 ps in the base), and takes 12 to 25 ps from the worst read
data setup, which keeps 188.6 ps and more. At the registers' mean the worst
write data hold at FF would be 27.7 ps (c0l3 tag) instead of 2.6 ps (c1l0
tag, whose shift is the largest, 41 ps).

Conclusion
==========

The 72 ps of skew on the worst hold path is a by-product, not a designed
later clock. Its largest single part, 22 ps at FF and 36 ps at SS for c1l0
tag, is the SRAM branch that ``flow/cts.tcl`` hangs below the lane clock
gate: two fixed buffers with the wire from the gate to the SRAM's clock pins
between them, driving 50 fF of pins, with no delay target; the branch delay
follows the gate-to-pin distance. The rest is the ordinary spread of the
balanced register tree (steering write registers early, this lane late) and
on-chip variation. No script line, constraint or section of the
specification asks for a later SRAM clock, and the read paths neither need
the time it gives nor are harmed by what it takes.

It is not a fault of either layout: every SRAM path meets setup and hold at
every corner in both variants, and the path is held by hold buffers that
the repair placed against it. On the flow's extraction the path reads
+7.9 ps, above the 5 ps margin that the flow's hold repair keeps; sign-off's
extraction, with coupling capacitance, reads +2.6 ps. Its costs are the
block's thinnest hold margin and part of the 1,453 hold cells on the SRAM
write data. A layout change would reopen the routed, signed-off and released
databases for a check that passes, so none is made.

For a later layout: with the SRAM pins at the mean arrival of the
registers they exchange data with, the worst write data hold at FF would be
about 28 ps, at a cost of at most 38 ps of read address setup, of which
192 ps and more would remain. The hook-up could size the SRAM branch to the
delay of the lane tree below the same gate, with one buffer stage where the
gate lies near the SRAM's pins, or the placement could keep each lane gate
near its SRAMs' clock pins. ``flow/cts.tcl``'s "5 to 30 ps" should then be
restated: on sign-off's parasitics it is -0.6 to +36.0 ps at SS, -0.1 to
+27.1 ps at TT and +0.1 to +22.4 ps at FF (base).
