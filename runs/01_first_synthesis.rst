.. ============================================================================
.. 01_first_synthesis.rst : Cell count at first synthesis and STRANDS
.. ============================================================================

================================
Run 01: first synthesis, STRANDS
================================

Synthesis at SS (LVT and SLVT cells, registers kept, clock gates inferred) of
the full RTL, once for each accepted value of ``STRANDS``. Commit dbe72a8,
``tools/synth.tcl`` with the strand count given on its command line.

======== ====== ========= =========== =========== ============ =====
STRANDS  cells  registers clock gates SLVT share  worst slack  SRAMs
======== ====== ========= =========== =========== ============ =====
4        92,068 16,850    1,030       6.6%        -313 ps      16
3        84,300 15,522    --          7.7%        -351 ps      16
2        78,189 14,202    662         6.3%        -230 ps      16
======== ====== ========= =========== =========== ============ =====

Slacks are the synthesis tool's, with ideal clocks and wires by fan-out and no
repair. ``STRANDS`` = 2 comes nearest the planned 50,000 cells and is the RTL
default from commit 9a928b9 on.

The count stays 56% above the plan at the smallest value. Of the 78,189
cells, 14,069 are buffers and inverters that synthesis added for fan-out, and
the registers that carry the 128-bit micro-op through the dispatch buffer (28
entries), steering's two stages and holding register, and the eight W
registers make up about 7,600 of the 14,202 registers. ``STRANDS`` moves the
head and next registers of the lanes only. This miss is listed as open.
