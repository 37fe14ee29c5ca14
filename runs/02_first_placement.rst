.. ============================================================================
.. 02_first_placement.rst : First placement and the result path into the queue
.. ============================================================================

=========================================
Run 02: first placement, result-path miss
=========================================

The first placement of the full design, at ``STRANDS`` = 4 (92,315 cells), on
the RTL of commit bb0e308 with the steering unit as later committed in
fc6385a, with the flow of commit 7a86944 (``make place``, 8 threads).

Outline 264.06 x 132.03 um (core 261.90 x 129.87 um, 49.44% starting
utilization), 55.7% after scan swap and repair. Global routing found no edge
over its real track count.

The worst setup paths at SS all ran from ``res_tag`` into the queue's
``fwd_mask`` register through the 160-entry mask read::

  WNS -58.2 ps   TNS -1,078 ps   (from -184 ps before repair)
  res_tag[*] -> g_queue[*].u_xq ... fwd_mask[*]: 26 levels, about 560 ps
  against 530 ps (1250 - 680 input delay - 40 uncertainty)

This is the result-path risk of the plan. The result arrives 680 ps into its
cycle, which leaves no room for a 160-to-1 read. The fix (commit 9a928b9)
reads the mask and the squashed bit one cycle early, for the result that the
lane owes in the next cycle: the destination of a single-cycle micro-op on
``iss_*``, or the tag of a wake-up three cycles old. ``res_valid`` then only
gates the queue register. The port behaviour changes in one rule only: a
consumer placed at W in the cycle before the result is no longer forwarded,
and such a consumer issues two cycles after the result or later and reads the
register file. All twelve bench runs pass after the change.

The same run failed the floorplan check's region densities: cluster 0's lanes
60.9%, the north-west 60.3%, north centre 60.5% and north east 60.1% against
a 60% ceiling. They are judged again on the ``STRANDS`` = 2 netlist.
