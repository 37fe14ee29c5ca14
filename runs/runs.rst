.. ============================================================================
.. runs.rst : Table of the runs that decided something
.. ============================================================================

====
Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup at SS,
hold is the worst hold slack at FF; both are the flow's own figures after
the stage named, from extracted wires after routing. Overflow counts gcell
edges over their real track count. The records beside this table give each
run's paths, diagnosis and fix.

====  =====================  =============  ========  ========  =======  ========  =====  ===========
Run   Commit (RTL / flow)    Stage          WNS ps    TNS ps    Hold ps  Overflow  DRC    Cell area
====  =====================  =============  ========  ========  =======  ========  =====  ===========
01    dbe72a8                synthesis      -313 to   --        --       --        --     14,712 um2
                                            -230 (1)                                      (STRANDS 2)
02    bb0e308 / 7a86944      placement      -58.2     -1,078    --       0         --     15,201 um2
                             (STRANDS 4)
05    3b599fc / 56358cd      routed         +26.5     0         +7.9     0         0      17,763 um2
06    3b599fc / working      routed         --        --        --       --        --     --        
      copy (2)
07    3b599fc / 60765d3      routed         +23.7     0         +5.3     0         0      18,028 um2
08    3b599fc / 799e4ad      routed         +44.8     0         +7.3     0         0      18,123 um2
09    3b599fc / 799e4ad      routed (3)     --        --        --       --        --     --
10    ecab165 / ecab165      ECO routed     +45.0     0         +1.6     0         0      18,197 um2
11    823b288 / 823b288      ECO routed     +39.4     0         +5.1     0         0      18,197 um2
12    823b288 / 823b288      sign-off (4)   --        --        --       --        --     --
13    823b288 / 823b288      sign-off (4)   --        --        --       --        --     --
14    3b599fc / 799e4ad      release (5)    --        --        --       --        --     --
15    823b288 / 823b288      release (5)    --        --        --       --        --     --
16    5a9ab7f / 5a9ab7f      bench (6)      --        --        --       --        --     --
17    d7a04e0 / d7a04e0      release (6)    --        --        --       --        --     --
18    d7a04e0 / d7a04e0      release (6)    --        --        --       --        --     --
19    269981a / 269981a      release (6)    --        --        --       --        --     --
20    4c9df0c / 4c9df0c      checks (6)     --        --        --       --        --     --
21    bbca0f9 / bbca0f9      release (6)    --        --        --       --        --     --
22    bbca0f9 / bbca0f9      release (6)    --        --        --       --        --     --
23    d7231d0 / d7231d0      release (6)    --        --        --       --        --     --
24    d7231d0 / d7231d0      release (6)    --        --        --       --        --     --
25    e34838d / e34838d      release (6)    --        --        --       --        --     --
26    e34838d / e34838d      release (6)    --        --        --       --        --     --
27    c83faa8 / working      routed (7)     +22.9     0         +9.5     0         0      17,590 um2
      copy
28    c83faa8 / working      routed (7)     +24.2     0         +5.0     0         0      17,468 um2
      copy
29    c83faa8 / working      routed (7)     +37.9     0         +5.0     0         0      17,422 um2
      copy
30    c83faa8 / 6a75458      routed (7)     +19.2     0         +5.1     0         0      17,514 um2
31    c83faa8 / working      placement (7)  +54.8     0         --       --        --     16,838 um2
      copy
32    c83faa8 / e7bb7ae      sign-off (8)   --        --        --       --        --     --
33    c83faa8 / e7bb7ae      sign-off (8)   --        --        --       --        --     --
34    3b599fc / 6aeb5ac      release (9)    --        --        --       --        --     --
35    823b288 / 6aeb5ac      release (9)    --        --        --       --        --     --
36    c83faa8 / 6aeb5ac      release (9)    --        --        --       --        --     --
37    c83faa8 / 2ff5afa      routed (7)     +32.4     0         +5.1     0         0      16,963 um2
38    c83faa8 / 2ff5afa      sign-off (8)   --        --        --       --        --     --
39    c83faa8 / 2ff5afa      sign-off (8)   --        --        --       --        --     --
40    c83faa8 / c14ec3a      sign-off (8)   --        --        --       --        --     --
41    3b599fc / d3312b0      routed (11)    +44.8     0         +7.3     0         0      18,123 um2
                             ECO            +39.4     0         +5.1     0         0      18,197 um2
                             revision       +32.4     0         +5.1     0         0      16,963 um2
42    3b599fc / d3312b0      timing (11)    --        --        --       --        --     --
43    3b599fc / e27c946      timing (11)    --        --        --       --        --     --
44    823b288 / e27c946      timing (11)    --        --        --       --        --     --
45    c83faa8 / e27c946      timing (11)    --        --        --       --        --     --
46    3b599fc / 69210e8      release (11)   --        --        --       --        --     --
47    823b288 / 69210e8      release (11)   --        --        --       --        --     --
48    c83faa8 / 69210e8      release (11)   --        --        --       --        --     --
====  =====================  =============  ========  ========  =======  ========  =====  ===========

Note 1: the synthesis estimate with ideal clocks and no repair, STRANDS 4
to 2. Note 2: see run 06; the layout had a trial setting that no commit
holds, and its flow figures were overwritten, so only its sign-off verdicts
are recorded. Note 3: run 09 judged run 08's layout again. Note 4: runs 12
and 13 judged run 11's layout again; run 12 ended with the session before
its verdict, run 13 ends in SIGNOFF PASS. Note 5: runs 14 and 15 are
``signoff run --release`` on the layouts of runs 09 and 13; both end in
SIGNOFF PASS (``11_release.rst``). Note 6: runs 16 to 26 are those of
release 1.0.1 (``14_release_101.rst``): 17 and 19 SIGNOFF PASS on the frozen
block from clean clones, 18 gave no verdict, 16 and 20 are partial runs; 21
(frozen block) and 22 (late change) are the two sign-off runs of one ``make
signoff`` from a clean clone, both SIGNOFF PASS, as are 23 and 24 (commit d7231d0) and 25 and 26
(commit e34838d, the release commit).

Note 7: runs 27 to 31 are layouts of the low-power revision
``helvellyn_isu_lp`` (``15_low_power.rst``), its RTL the late change's with
the SRAM clock gates of commit c83faa8; their cell area column is the
flow's design area with the SRAMs, as for the rows above. Runs 27 to 29 and
31 ran on working copies whose settings that record gives; run 30's flow is
that of commit 6a75458, whose message gives run 29's hold-cell count
(2,833) where run 30 has 3,742. Commit e7bb7ae rebuilt run 30's layout to
the same DEF. Note 8: runs 32 and 33 are the revision's sign-off runs of
run 30's layout (record 15): run 32 passed every check but the record, which
had no rows yet; run 33 ended in SIGNOFF PASS with ``--record``. Note 9:
runs 34 to 36 are the three sign-off runs of release 1.1's ``make signoff``
in a clean clone of the release commit 6aeb5ac (``16_release_11.rst``): 34
the frozen block and 35 the late change, both SIGNOFF PASS; 36 the
revision, SIGNOFF PASS.

Note 10: run 37 is the revision's layout after synthesis at high effort with
constant and equal registers dropped, BUFx2 port buffers and density caps
in global placement (``17_lp_density.rst``), built by the flow of commit
2ff5afa; every region of its placed design is at 60% or less.
Run 38 was its first sign-off run, stopped once the structure check had
failed on 11 constant AXI4-Lite outputs that the configuration did not yet
list; run 39 passed the 26 checks that had ended and was stopped to be
repeated with ``--record``; run 40, with ``--record``, ended in SIGNOFF
PASS.

Note 11: run 41 is the three layouts (frozen block, late change, revision)
built by ``make`` in a clean clone of commit d3312b0 with an empty build
folder; their flow figures equal those of runs 08, 11 and 37. Runs 42 to 45
are sign-off's timing group on those layouts (``18_scan_enable.rst``): 42 on
the frozen block with the constraints of d3312b0, which hold ``scan_en`` at
1 in ``shift``; 43 to 45 on the three levels with the constraints of commit
e27c946, which time it, each with ``--record``. All four passed their 8
checks. Runs 46 to 48 are the three sign-off runs of ``make signoff`` in a
clean clone of commit 69210e8 under the release bars, all SIGNOFF PASS.

Run 03 (the starvation test) and run 04 (scan shift) are simulations and have
no layout figures. The sign-off verdicts of runs 05 to 15 are in their
records and in ``signoff.csv``, which ``signoff run --record`` writes. The
RTL of runs 10 to 13 is the late change (``eco/``) on the frozen RTL of
commit 3b599fc; their commit is that of the change's sources and flow. Run
10 was stopped once its equivalence check had failed.
