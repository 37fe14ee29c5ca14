.. ============================================================================
.. 05_signoff_first.rst : First whole sign-off run of the routed block
.. ============================================================================

==================================
Run 05: first whole sign-off run
==================================

``signoff run signoff/helvellyn_isu.toml -D layout=... --record`` on the
first routed layout: RTL of commit 3b599fc (``STRANDS`` = 2), flow of commit
56358cd, configuration of commit a0cb233. It was stopped after 24 minutes,
once every check but the timing audit of clocks and constraints had given its
verdict, because the failures below were understood and a second layout was
ready. Figures of the checks that passed:

=============  ======================================================
Check          Result
=============  ======================================================
slack          36 of 36 items: setup and hold in both modes at SS, TT
               and FF with extracted parasitics
electrical     13 of 13 items
drc            passed on 65 of 325 windows (stock markers not judged)
routing        5 of 5 items
bench          16 of 16 items, coverage 3 of 3, mutants 2 of 2
=============  ======================================================

The failing items, their cause and the fix that followed:

* structure, equiv, rtl: 945 nets with drivers that can fight, 940 undriven
  hold-buffer inputs, loops through the AXI4-Lite ready and valid outputs,
  and those five outputs differing from the RTL::

    fail drivers: 945 nets with drivers that can fight ...: axi_rst_n,
      disp_uop[0], disp_uop[100] ...
    fail outputs: 5 of 1684 outputs differ from the synthesised netlist:
      s_axi_arready, s_axi_awready, s_axi_bvalid, s_axi_rvalid, s_axi_wready

  The placement stage's port buffers moved each port to a new net and left
  the old net, which still bore the port's name, inside. Fixed in commit
  50a0418: the cells behind the port move to the new net.
* grid, lvs, ir: 266 cells cut off from VDD in the row above the sensor
  keep-out (``PSM-0038 Unconnected shape on net VDD at (103.626um,
  48.321um) - (144.936um, 48.339um), layer: M1``), so VDD was not in one
  piece and its drop could not be computed. The rail along the keep-out's
  north edge lay in the M1 to M4 blockage. Fixed in commit f876d43: rows
  touching the keep-out's edges are split at its sides.
* crossings: the core reset synchronizer's first stage fed a scan lockup
  latch as its chain's next link. Fixed in commit e6edb0b: each second stage
  follows its first stage in the chain. The lockup latches are now listed as
  allowed latches, and a shift-mode crossing entry that matched nothing was
  removed.
* gatesim: every run on the synthesized netlist failed from the second
  random start in cycle 1, with a random valid bit in an issue register
  before the synchronized reset had reached it. Fixed in the bench (commit
  f7548fd), which now judges outputs from cycle 3, as the interface's rule
  R1 states.

VSS dropped within its limit. Every failing item was answered in run 06.
