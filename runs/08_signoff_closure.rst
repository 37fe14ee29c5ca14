.. ============================================================================
.. 08_signoff_closure.rst : Slew and density fixed at their causes
.. ============================================================================

==================================================
Run 08: the frozen block closed at its causes
==================================================

``signoff run signoff/helvellyn_isu.toml -D layout=build/signoff_input08
--record`` on a copy of the layout that ``make finish`` built from the RTL of
commit 3b599fc with the flow of commit 799e4ad, bench of commit f7548fd. The
flow took 10 minutes from floorplan to GDS on 8 threads. Verdict::

  SIGNOFF FAIL helvellyn_isu-base (not signed off): 27 passed; failed:
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the pending row of run 07's slew misses, which no longer
fails: ``fail pending/slew/*: nothing fails under the pending row ... remove
the row``. Every slew, capacitance and port-buffer item passed. The row was
removed (commit 9b248a6) and run 09 judged the same layout again.

Slew
====

Run 07 left the scan enable of a steering W register at 0.40 ns and one
repair buffer's input at 0.326 ns. The flow never saw the first: both modes
hold ``scan_en`` constant by case analysis, which gives its nets no slew in
the flow's timer, while sign-off reads them. The scan-enable tree was then
repair's result on placement estimates.

The tree is now designed in ``flow/scan_stitch.tcl`` and ``flow/cts.tcl``: a
root above the keep-out, a column buffer for each side, a buffer for each
half of each chain band, a segment buffer for each eighth of the core's
width, and leaves of at most 24 loads within 10 um of each other, all kept
by dont_touch. The clock gates join their leaves after the clock tree has
placed them. ``make check-scan-enable`` times it without the case analysis
on the flow's extraction. Three layouts came before this one, each read with
that check:

===========================  ============  ====================================
Tree                         Worst at SS   Cause of the worst branch
===========================  ============  ====================================
Leaves chosen on global      437 ps        flops over the keep-out moved up to
placement, 4 segments                      20 um by legalization, a leaf
                                           spanning the keep-out
Leaves on legal places,      280 ps        band buffer driving its segments
band buffer per band                       over 190 um
Half-band level added        300 ps        band buffers beside the keep-out
                                           moved off it, their nets routed round
                                           it (380 um of wire)
Column level, no net over    202 ps        half-band net, 62 um
the keep-out but the root's
===========================  ============  ====================================

Repair before routing keeps a slew margin of 25%, the difference run 07
showed between placement and global-route estimates and extraction (0.32 ns
estimated, 0.40 ns extracted). Repair on extracted parasitics keeps 10%. The
limit-repair stage on the routed, filled database (``flow/eco_repair.tcl``,
stage 13) found no violation on this layout and wrote the final views
unchanged.

Sign-off's worst figures after the fix, the same in both modes:

======  ====================================  ==================  ======
Corner  Worst slew (limit 0.32 ns)            Worst capacitance   Fanout
                                              (limit 23.04 fF)
======  ====================================  ==================  ======
SS      0.2952 ns at load_slew24088/A, 7.8%   14.54 fF at         not
        margin                                hold14965/Y, 37%    limited
TT      0.2867 ns, 10.4% margin               14.54 fF, 37%       not
                                                                  limited
FF      0.2824 ns, 11.8% margin               14.54 fF, 37%       not
                                                                  limited
======  ====================================  ==================  ======

Neither Liberty nor the constraints set a fanout limit, as sign-off notes.
The scan-enable tree's own worst is 201.6 ps at SS and 190.7 ps at FF on the
flow's extraction, at ``scan_enable_segment_4_3/A``.

Region densities
================

The south band held 69.0% in run 07. Its cause was the 2,926 port buffers,
inserted after global placement and legalized into a band the placer had
already filled to its target. They are now inserted ahead of global
placement (``flow/global_place.tcl``), and the band is at 59.0%.

The other regions moved up by about a point, since the placer spreads the
same cell area over the rows left to it. On the placed design the seven
regions hold 13,079 um\ :sup:`2` of cells on 21,689 um\ :sup:`2` of rows,
60.3% on average, with the late-change strips kept at 20 to 24%. No
placement then meets the ceiling in every region: cluster 0 lanes 61.7%,
cluster 1 lanes 61.1%, north east 60.7% and north west 60.0% stay over it and
are listed in ``signoff/pending``. Meeting it would take about 200
um\ :sup:`2` less cell area or the strips' room, which the late change keeps.

Other changes
=============

- Synthesis keeps the lanes' select and lookup as modules
  (``tools/synth.tcl``), and placement keeps their short request nets by
  dont_touch, so that the late change can gate them. The count fell from
  78,950 to 77,956 cells.
- The outline is fixed at its frozen rows and sites rather than sized from
  the netlist's area.

Figures
=======

=======================  =========================  ==========================
Figure                   Run 07                     Run 08
=======================  =========================  ==========================
Setup, worst, SS         +16.4 ps                   +48.8 ps (``wake_tag[27]``)
Hold, worst, FF          +5.0 ps                    +2.6 ps (steering into a
                                                    tag SRAM's write data)
Slew misses              2 pins                     none
Power on the workload    116.6 mW                   114.9 mW
IR drop VDD / VSS        2.70% / 2.47%              2.69% / 2.47%
Clock slew at TT         44.2 ps                    51.2 ps (limit 60)
Port register skew       25.8 ps                    20.2 ps (limit 62.5)
Cells after synthesis    78,950                     77,956
=======================  =========================  ==========================

Own checks on the same layout: floorplan 19 of 19 and placed 23 of 23;
region densities 3 of 7 (above); SLVT 9.04% of 104,965 cells; 89.3% of
registers behind a clock gate; clock skew at SS 48.2 ps for ``clk`` after
the tree and 54.1 ps on the final layout; all 16 chains traced and shifted
in simulation (887 to 889 flops); no unknown control output after reset in
four-state simulation; scan-enable tree 2 of 2.

Worst paths by class
====================

``scripts/report_paths.tcl`` timed this layout in one session a corner, as
sign-off does, on sign-off's own parasitics (SS for setup, FF for hold, mode
``func``), and ``scripts/report_paths.py`` sorted the paths. The skew is the
capture register's clock latency less the launch register's; a path from or
to a port has none. The ten worst setup paths at SS and the worst path into
each class of endpoint::

  Setup at SS (func), run 08 layout
  
     slack      skew  class                   startpoint -> endpoint
      44.1         -  ports                   wake_tag[27] -> g_cluster[0].u_cluster.wake_broadcast[3]$_SDFF_PP0_
      47.9         -  ports                   wake_tag[3] -> g_cluster[0].u_cluster.wake_broadcast[0]$_SDFF_PP0_
      50.2         -  ports                   wake_tag[42] -> g_cluster[1].u_cluster.wake_broadcast[1]$_SDFF_PP0_
      56.6         -  ports                   wake_tag[32] -> g_cluster[1].u_cluster.wake_broadcast[0]$_SDFF_PP0_
      59.9         -  ports                   wake_tag[51] -> g_cluster[1].u_cluster.wake_broadcast[2]$_SDFF_PP0_
      62.8     -49.7  steering                u_steer.holding_valid[0]$_SDFF_PP0_ -> u_steer.g_write[5].uop_q[47]$_DFF_P_
      63.2     -49.9  steering                u_steer.holding_valid[0]$_SDFF_PP0_ -> u_steer.g_write[5].uop_q[46]$_DFF_P_
      64.0     -49.8  steering                u_steer.holding_valid[0]$_SDFF_PP0_ -> u_steer.g_write[5].uop_q[59]$_DFF_P_
      65.0         -  ports                   wake_tag[10] -> g_cluster[0].u_cluster.wake_broadcast[1]$_SDFF_PP0_
      66.4     -49.5  steering                u_steer.holding_valid[0]$_SDFF_PP0_ -> u_steer.g_write[5].uop_q[55]$_DFF_P_
  
  Worst path into each class of endpoint, or from and to the ports:
     131.8     -63.0  wake and select loop    u_steer.g_write[3].uop_q[4]$_DFF_P_ -> g_cluster[0].u_cluster.g_lane[1].u_lane.g_strand[0].u_strand.head_ready[1]$_DFF_P_
     259.2     -11.5  SRAM pins               u_flush.flush_cluster[1]$_SDFF_PP0_ -> g_cluster[1].u_cluster.g_lane[0].u_lane.u_tag_sram.u_macro
     274.6     -56.1  cross-cluster buses     g_cluster[1].u_cluster.remote_tag_out[0]$_DFF_P_ -> g_cluster[0].u_cluster.g_lane[1].u_lane.g_strand[0].u_strand.head_ready[0]$_DFF_P_
     116.6         -  result into the queue   res_valid[2] -> g_queue[0].u_xq.fwd_mask[9]$_SDFF_PP0_
      44.1         -  input ports             wake_tag[27] -> g_cluster[0].u_cluster.wake_broadcast[3]$_SDFF_PP0_
     197.5         -  output ports            g_queue[1].u_xq.g_slot[2].slot_data[25]$_DFF_P_ -> fwd_data[409]

The ten worst hold paths at FF, and the worst of each class; the port rows
are the hold slack that the core's timing meets at the pins::

  Hold at FF (func), run 08 layout
  
     slack      skew  class                   startpoint -> endpoint
       2.6      71.9  SRAM                    u_steer.g_write[4].uop_q[42]$_DFF_P_ -> g_cluster[1].u_cluster.g_lane[0].u_lane.u_tag_sram.u_macro
       7.0         -  ports                   s_axi_wdata[2] -> u_axil.lane_enable[2]$_SDFFE_PP1P_
       7.3      31.7  steering                u_dispatch.input_select[9]$_SDFF_PP0_ -> u_dispatch.bank_select[14]$_SDFF_PP0_
       7.4      33.2  wake and select loop    g_cluster[1].u_cluster.g_lane[3].u_lane.g_strand[0].u_strand.head_half[43]$_DFF_P_ -> g_cluster[1].u_cluster.g_lane[3].u_lane.g_strand[0].u_strand.head_half[54]$_DFF_P_
       7.5      27.9  wake and select loop    g_cluster[0].u_cluster.g_lane[1].u_lane.g_strand[0].u_strand.next_half[53]$_DFFE_PP_ -> g_cluster[0].u_cluster.g_lane[0].u_lane.read_half[31]$_DFF_P_
       7.6      24.1  wake and select loop    g_cluster[0].u_cluster.g_lane[2].u_lane.g_strand[1].u_strand.next_half[43]$_DFFE_PP_ -> g_cluster[0].u_cluster.g_lane[2].u_lane.g_strand[1].u_strand.head_half[51]$_DFF_P_
       7.6      27.5  wake and select loop    g_cluster[1].u_cluster.g_lane[1].u_lane.g_strand[0].u_strand.next_half[32]$_DFFE_PP_ -> g_cluster[1].u_cluster.g_lane[1].u_lane.g_strand[1].u_strand.next_half[32]$_DFFE_PP_
       7.7      34.2  wake and select loop    g_cluster[1].u_cluster.g_lane[2].u_lane.g_strand[0].u_strand.next_half[14]$_DFFE_PP_ -> g_cluster[1].u_cluster.g_lane[2].u_lane.g_strand[0].u_strand.next_ready[0]$_DFF_P_
       7.7      24.5  steering                u_dispatch.g_row[0].g_entry[2].stored_uop[103]$_DFF_P_ -> u_dispatch.g_row[5].g_entry[2].stored_uop[103]$_DFF_P_
       7.7      27.5  steering                u_steer.u_table.g_row[127].valid_q$_SDFF_PP0_ -> u_steer.u_table.g_row[120].valid_q$_SDFF_PP0_
  
  Worst path into each class of endpoint, or from and to the ports:
      32.3      41.0  wake and select loop    g_cluster[0].u_cluster.g_lane[2].u_lane.g_strand[0].u_strand.next_half[23]$_DFFE_PP_ -> g_cluster[0].u_cluster.g_lane[2].u_lane.g_strand[0].u_strand.head_ready[1]$_DFF_P_
       2.6      71.9  SRAM pins               u_steer.g_write[4].uop_q[42]$_DFF_P_ -> g_cluster[1].u_cluster.g_lane[0].u_lane.u_tag_sram.u_macro
       8.8      27.8  cross-cluster buses     g_cluster[1].u_cluster.remote_tag_out[30]$_DFF_P_ -> g_queue[0].u_xq.g_slot[3].wake_pipe_tag[9]$_DFF_P_
      14.8      27.3  result into the queue   g_queue[0].u_xq.g_slot[2].wake_pipe_tag[6]$_DFF_P_ -> g_queue[0].u_xq.g_slot[2].wake_pipe_tag[14]$_DFF_P_
       7.0         -  input ports             s_axi_wdata[2] -> u_axil.lane_enable[2]$_SDFFE_PP1P_
      17.9         -  output ports            u_axil.s_axi_rdata[31]$_DFFE_PP_ -> scan_out[7]

Sign-off's own worst output hold at FF is +37.2 ps (``iss_uop[26]``) and its
worst input hold is the AXI4-Lite write data above.
