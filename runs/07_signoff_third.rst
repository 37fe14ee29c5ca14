.. ============================================================================
.. 07_signoff_third.rst : Whole sign-off run of the frozen RTL's layout
.. ============================================================================

==========================================
Run 07: whole sign-off run, frozen RTL
==========================================

``signoff run signoff/helvellyn_isu.toml -D layout=... --record`` on the
layout that ``make finish`` built from the RTL of commit 3b599fc with the flow
of commit 60765d3 (one port buffer at every port), bench of commit f7548fd.
The flow took 10 minutes from placement to GDS on 8 threads; the sign-off
run took 65 minutes, most of it in the timing audit of clocks and
constraints. Verdict::

  SIGNOFF FAIL helvellyn_isu-base (not signed off): 27 passed; failed:
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======================================================
Check          Result
=============  ======================================================
lock, size,    pass
design
structure      7 of 7
bench          16 of 16; coverage 3 of 3; mutants 2 of 2
gatesim        24 of 24 (synthesized and final netlists, random starts)
equiv, rtl     6 of 6 each
crossings      3 of 3
placement,     pass
grid, macros
routing        5 of 5
drc, lvs       3 of 3 and 7 of 7
slack          36 of 36: setup and hold, both modes, SS, TT and FF;
               worst setup +16.4 ps (SS), worst hold +5.0 ps (FF)
electrical     7 of 13: two pins over the slew limit (below)
power, ir      4 of 4 and 2 of 2: 116.6 mW on the workload, VDD 2.70%
               and VSS 2.47% drop
clocks         16 of 16: skew 50.0 ps, port register skew 25.8 ps, clock
               slew 44.2 ps
sdc,           23 of 23, 19 of 19 and 3 of 3
constrained,
exceptions
goals          2 of 2: ``dispatch_per_kcycle`` 4000, ``issue_peak`` 8
=============  ======================================================

The two slew misses, the same in both modes::

  fail slew/func/SS: 2 pins over; worst u_steer.g_write[3].uop_q[71]$_DFF_P_/SE
    0.4 ns (at most 0.32), rebuffer3159/A 0.3258 ns (at most 0.32)

The first is a single-load branch of the scan-enable buffer tree; both are
long nets that routing left over the limit. They are left for a slew repair by
ECO on the routed database.

Worst setup slack at SS by path class, from the run's own timing tables
(``func`` mode)::

  wake_* into the clusters      +16.4 ps  wake_tag[11] -> wake_broadcast[1]
  result path into the queue    +36.4 ps  res_valid[1] -> queue slot gate
  steering placement loop       +42.9 ps  holding_valid[1] -> strand_count[13]
  flush input                  +117.8 ps  flush -> inferred gate enable
  SRAM paths                   +266.3 ps  wake_reserve[3] -> tag SRAM raddr_in
  dispatch input               +391.8 ps  disp_valid[3] -> input slot gate
  AXI4-Lite                    +858.0 ps  s_axi_wdata[4] -> inferred gate

Own checks on the same layout: floorplan targets 19 of 19 and 23 of 23;
region densities 4 of 7 (south band 69.0%, cluster 1 lanes 60.4%, north east
60.2%, against about 60%); SLVT 11.4% of 103,425 cells; 89.3% of the
registers behind a clock gate; clock skew at SS 38.8 ps for ``clk`` and 2.4 ps
for ``axi_clk``, their means 11.6 ps apart; all 16 chains traced in order and
shifted in simulation (887 to 889 flops); no unknown control output after
reset in four-state simulation. The early checks on the placed design passed
sdc, constrained and exceptions in both modes.
