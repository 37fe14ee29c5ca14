.. ============================================================================
.. 04_scan_shift.rst : Scan shift through the chains, before and after a fix
.. ============================================================================

====================================
Run 04: scan shift through 16 chains
====================================

``make scan-shift`` shifts a random pattern through every chain of a netlist
in four-state simulation, with both clock ports on the 10 ns tester clock,
and compares each chain's delay with the stitched chain list.

On the placed netlist of run 02 every chain failed::

  CHAIN 0 LENGTH none
  ...
  CHAIN 15 LENGTH none
  SCAN-SHIFT FAIL: 16 chains do not shift

Synthesis ties the test enable of the clock gates that it infers (346 of the
662 gates) low, so in shift the registers behind a closed gate get no clock.
The scan-swap stage now connects every clock gate's test enable to
``scan_en`` (commit 3d46914 onwards). On the ``STRANDS`` = 2 netlist stitched
with that stage (commit dbe72a8, ``6_scan_stitch``) every chain shifts::

  PASS chain_0  887 flops ... PASS chain_15 888 flops
  PASS chain_spread 887 to 888 flops: 0.11% (limit 10%)
