.. ============================================================================
.. 18_scan_enable.rst : Scan enable timed in shift mode
.. ============================================================================

=======================================
Record 18: scan enable timed in shift
=======================================

Until commit e27c946 no timing run saw a transition of ``scan_en``. The
``func`` constraints hold it at 0 and the ``shift`` constraints held it at 1,
both by case analysis, and the list of ``shift`` inputs that get the 5 ns
budget left it out. Its paths through the scan-enable tree to the scan
enable of every scan flip-flop and the test enable of every clock gate had
no setup or hold check at any corner, in the flow or in sign-off. The own
scan-enable check bounds only the tree's slew.

1. Before
=========

Run 41 rebuilt the three layouts in a clean clone of commit d3312b0 with an
empty build folder. Its flow figures equal those of runs 08, 11 and 37
(worst setup +44.8, +39.4 and +32.4 ps, hold +7.3, +5.1 and +5.1 ps, design
area 18,123, 18,197 and 16,963 um\ :sup:`2`). Run 42 is sign-off's timing
group on the frozen block of that clone, with the constraints of d3312b0.
Its constraints as read for ``shift`` hold ``set_case_analysis 1 [get_ports
{scan_en}]``, and its list of timed endpoints for ``shift`` has no path that
starts at ``scan_en``, at SS, TT or FF. It passed (8 passed), because the
check was missing.

2. Change
=========

``constraints/shift.sdc`` now gives ``scan_en`` the budget of every port in
``shift``, 0 to 5 ns from the mean arrival of ``clk``, in place of the case
analysis. ``constraints/func.sdc`` keeps ``scan_en`` at 0 by case analysis,
with its reason: functional operation and the at-speed capture run with
``scan_en`` at 0, and its transitions come at the tester clock. The layout
stages read only the ``func`` constraints, so no layout changes.

The project's new check (``scripts/report_scan_enable_timing.tcl``, ``make
check-scan-enable-timing``, ``eco-check-scan-enable-timing`` and
``lp-check-scan-enable-timing``) reads a routed database with the ``shift``
constraints and the flow's extraction. It fails unless every load of the
scan-enable tree is an endpoint of a path from ``scan_en`` and the worst
setup and hold slack of those paths is positive at SS and FF. It then
times ``scan_en`` from the ``clk`` edge at its pin and prints the window
that the core's test timing must keep (integration notes, section 12).
``make test-scan-enable-timing`` runs it on the frozen block's layout with
the ``scan_en`` input delays of ``shift.sdc`` replaced by the old case
analysis. On the layout of run 41, the check with d3312b0's ``shift.sdc``
printed::

    FAIL setup_SS                     no timed path from scan_en
    FAIL hold_SS                      no timed path from scan_en
    FAIL setup_FF                     no timed path from scan_en
    FAIL hold_FF                      no timed path from scan_en
    FAIL loads_timed                  0 of 14872 loads timed from scan_en, first untimed ...
    scan-enable timing check: 0 passed, 5 failed

3. After
========

The routed layouts of run 41 meet the ``shift`` budget of ``scan_en`` with
no change. The table gives the worst slack of the paths from ``scan_en``:
the own check's on the flow's extraction, and sign-off's own list of timed
endpoints in the runs of section 4 on its extraction. Before the change
there was no such path.

=============  ======  ============  ============  ============  ============
Level          Corner  Setup, check  Hold, check   Setup,        Hold,
                                                   sign-off      sign-off
=============  ======  ============  ============  ============  ============
frozen block   SS      +4,457.0 ps   +239.0 ps     +4,359.7 ps   +216.7 ps
               TT      --            --            +4,504.3 ps   +164.4 ps
               FF      +4,651.8 ps   +137.7 ps     +4,581.5 ps   +133.1 ps
late change    SS      +4,457.0 ps   +235.3 ps     +4,356.3 ps   +210.0 ps
               TT      --            --            +4,503.8 ps   +160.6 ps
               FF      +4,641.7 ps   +144.6 ps     +4,580.0 ps   +129.6 ps
revision       SS      +4,430.3 ps   +252.5 ps     +4,310.7 ps   +242.6 ps
               TT      --            --            +4,479.5 ps   +193.1 ps
               FF      +4,623.4 ps   +157.5 ps     +4,558.0 ps   +155.4 ps
=============  ======  ============  ============  ============  ============

Every load is timed: 14,872 in the frozen block (14,202 scan flip-flops and
670 clock gates), 14,976 in the late change (14,306 and 670) and 14,693 in
the revision (14,004 and 689, the SRAM clock gates among them). The worst hold
path at FF runs into the ``axi_clk`` registers of the AXI4-Lite slave, which
carry the 20 ps of port arrival difference between the clocks. In the late
change::

    154.40  154.40   input external delay at the mean clk arrival
      1.10  155.50 ^ scan_en (in)
     19.41  174.91 ^ port_buffer_2821/Y (BUFx4_ASAP7_75t_L)
     59.30  234.22 ^ scan_enable_root/Y (BUFx12f_ASAP7_75t_L)
     32.45  266.67 ^ scan_enable_column_0/Y (BUFx12f_ASAP7_75t_L)
     18.46  285.12 ^ scan_enable_half_6_0/Y (BUFx12f_ASAP7_75t_L)
     25.04  310.16 ^ scan_enable_segment_6_0/Y (BUFx8_ASAP7_75t_L)
     32.36  342.52 ^ scan_enable_leaf_140/Y (BUFx4_ASAP7_75t_L)
      1.53  344.06 ^ u_axil.s_axi_rdata[10]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_SL)
    173.62 + 28.00 - 2.12 = 199.50 required, slack +144.56

The window at the pin, against the ``clk`` edge there, is a setup time of
235.0 ps and a hold time of 27.9 ps at SS (179.2 and 9.8 ps at FF) for the
late change, and 274.6 and -1.5 ps at SS (202.4 and -7.9 ps at FF) for the
revision.

4. Sign-off runs
================

Run 42 is sign-off's timing group on the frozen block of run 41 with the
constraints of commit d3312b0 (section 1): 8 passed, 63,896 timed endpoints
and 6 exceptions. Runs 43, 44 and 45 are the timing group with ``--record``
on the three layouts of run 41 with the constraints of commit e27c946. Each
passed all 8 checks (parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc) with the worst setup and hold of the level
unchanged, since those lie in ``func`` and on scan links. The record check
wrote the new figures to ``runs/signoff.csv``:

=============  ======================  ======================  ==========
Level          Timed endpoints,        Timed endpoints,        Exceptions
               before                  after
=============  ======================  ======================  ==========
frozen block   63,896                  78,768                  6 to 5
late change    64,312                  79,288                  6 to 5
revision       63,198                  77,891                  6 to 5
=============  ======================  ======================  ==========

Each level gains exactly the loads of its scan-enable tree, and the case
analysis on ``scan_en`` in ``shift`` is no longer an exception. The timing
group took 35 to 36 minutes a level, most of it in the exceptions and
constrained checks.


The first ``make signoff`` on commit a5dfb0a, in a clean clone, was stopped
after the frozen block's crossings check had failed::

    FAIL  crossings    4 of 5 items passed, 218 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry:
        axi_rst_n (asynchronous) to u_axi_reset_sync.u_sync.first_stage (clk),
        rst_n (asynchronous) to u_core_reset_sync.u_sync.first_stage (clk).

While the constraints held ``scan_en`` at 1 in ``shift``, the check found
no crossing from the resets in that mode. With ``scan_en`` free it takes
``scan_en`` as 0 (its note says so), and the resets reach the first stage
of their synchronizers in ``shift`` as in ``func``. The reset crossing of
both configurations now names both modes (commit 69210e8). The crossings check alone then passed on the frozen block
and on the revision.

Runs 46, 47 and 48 are the three sign-off runs of one ``make signoff`` in a
clean clone of commit 69210e8 (``build/`` a link to an empty cache folder,
the project's lock beside it), under the release bars::

    SIGNOFF PASS helvellyn_isu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helvellyn_isu-eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS helvellyn_isu_lp: 32 passed; not applicable: antenna, levels

Their figures equal the recorded ones (record check 18 of 18, 19 of 19 and
19 of 19), with 78,768, 79,288 and 77,891 timed endpoints and 5 exceptions.
The own checks after them all passed but ``check-density`` of release 1.0,
which is listed in ``signoff/pending``, so the command ended in ``Error 2``.
Among them the scan-enable timing check passed on all three layouts with the
figures of section 3, and ``test-scan-enable-timing`` printed ``PASS the
check fails with scan_en held by case analysis in shift mode``. The layouts
took about 20 minutes and the three sign-off runs 44, 58 and 58 minutes.

5. Not done, and weaknesses
===========================

* The flow times only the ``func`` constraints, where ``scan_en`` is 0, so
  its hold repair never sees these paths. On the frozen block's database
  after the tree and before routing (``9_cts_repair``, wires estimated from
  placement) the check read -10.1 ps of hold at FF and -5.1 ps at SS into
  the same AXI4-Lite registers; the routed tree is about 90 ps slower at FF
  than that estimate, which gives the margin above. A later layout with a
  faster tree would be caught by this check and by sign-off, not repaired by
  the flow. The frozen block's flow is not changed.
* A scripted stage that adds delay cells ahead of the tree's root was
  drafted and never run, since every level meets hold without it; it is not
  in the repository.
* The check times SS and FF; TT is timed by sign-off only. The timing
  models are still written from the ``func`` constraints and carry no arc
  from ``scan_en``; the integration notes give its window instead.
