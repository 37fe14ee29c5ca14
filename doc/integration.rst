=================================
Helvellyn-ISU integration notes
=================================

Helvellyn-ISU is handed to the core as one hard block, placed flat, with its
pins on three edges and a keep-out for the power-management sensor. These notes
list what the core must provide around the block and what it receives. Port
behaviour is given in the Helvellyn-ISU interface, and sizes and budgets in the
Helvellyn-ISU specification.


1. Clocks
=========

``clk`` and ``axi_clk`` come from the core's clock controller. ``axi_clk`` is
``clk`` divided by two from the same source, with rising edges aligned, and the
block times every path between them as a single-cycle path at the core period.

The two clocks reach the block on separate ports, ``clk`` at the centre of the
north edge and ``axi_clk`` on the west edge. The difference between their
arrival times at these ports must stay within 20 ps at every corner. The block's
constraints add these 20 ps to the setup and hold uncertainty between the two
clocks in both directions, so a larger difference breaks the ``LANE_EN`` and
``STATUS`` crossings without the block's timing showing it.

In scan shift both clock ports carry the tester clock at 10 ns from one source,
and ``scan_en`` is 1. Section 12 gives the window in which ``scan_en`` must be
stable around the tester clock.

The table gives the mean clock insertion delay from each clock port to the
registers of the port paths, per corner, as sign-off measured it on the
frozen block (run 09). The core's clock tree must balance against these.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS, 0.63 V, 100 C
     - TT
     - FF
   * - ``clk``
     - 283.6 ps
     - 210.1 ps
     - 169.9 ps
   * - ``axi_clk``
     - 286.2 ps
     - 207.1 ps
     - 161.3 ps

The registers on port paths lie within 20.2 ps of the mean for ``clk`` and
4.7 ps for ``axi_clk`` at SS. The late change adds registers only inside the
lanes, on existing leaves of the ``clk`` tree.


2. Resets and credit start
==========================

``rst_n`` and ``axi_rst_n`` may be driven asynchronously. Each must be held low
for at least four cycles of its clock, with the clock running. The block
synchronizes each in its own domain.

Rename holds no credit while it is in reset. The block returns its 24 credits
after its own core reset ends, four a cycle for six cycles, starting 16 cycles
after its internal reset releases (rule R4 of the interface). The chip must
meet these conditions.

- Rename is out of reset by the cycle in which the first start-up credit is
  returned, although its reset is released through its own synchronizer.
- The execution units are reset with the core domain, so that no result or
  wake-up of a micro-op issued before the reset arrives after it.
- Rename sends no flush before it has received all 24 start-up credits.
- The AXI4-Lite master is reset with ``axi_rst_n`` and drives no request while
  it is low.

An AXI4-Lite reset alone returns ``LANE_EN`` to all lanes enabled, and the core
goes on running.


3. Credit link
==============

Rename starts from 0 credits at reset and from 24 after every flush. It must use
a returned credit within four cycles when it has micro-ops to send (rule D5),
because the 24 credits cover a round trip of six cycles at four micro-ops a
cycle. A longer round trip lowers dispatch below four a cycle but loses
nothing.


4. Execution units
==================

Each lane's execution unit must meet the execution units' contract, rules E1
to E10 of the interface. For its designers it comes to the following.

- A single-cycle micro-op returns its result on ``res_*`` one cycle after issue.
- A multi-cycle micro-op returns its result four or more cycles after issue,
  and the unit drives ``wake_*`` with its tag exactly four cycles before the
  result. One wake-up per lane per cycle, and never two multi-cycle results on
  one lane in one cycle.
- The block leaves the result cycle of a multi-cycle micro-op free of
  single-cycle results on that lane, for every wake-up it receives.
- The units' own bypass within a cluster serves consumers issued in the result
  cycle and the cycle after. A consumer in the other cluster issued one cycle
  after the result takes its operand from ``fwd_*`` in that cycle, from the slot
  of the producer's lane with its own lane's bit set in ``fwd_mask``. Later
  consumers read the register file, which must hold the result of cycle r for a
  micro-op issued in cycle r+2.
- Every issued micro-op with a destination returns exactly one result, also
  after a flush.


5. Flush window
===============

The ROB drives ``flush`` high for one cycle f. Rename treats everything it sent
up to cycle f as discarded, counts 24 credits from cycle f+1 and may send in
f+1. The execution units see micro-ops of the flushed window on ``iss_*`` in
cycles f+1 and f+2, and must return their results as usual. Those late results
may be written to the register file. The block places no new producer of a
squashed tag until that tag's late result has arrived, so the new value is
written after the old one. A long-latency micro-op in flight at the flush can
therefore hold dispatch back until its result is in.


6. Pin order
============

The pins are placed by edge and, on the south edge, in one slice per lane. The
table gives the order along each edge. Positions within a slice are chosen by
the pin placer and are read from the block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Span
     - Pins, in order
   * - North
     - centre
     - ``clk``, on M5.
   * - North
     - middle half of the edge
     - ``disp_valid``, ``disp_uop``, ``cred_return``.
   * - West
     - north 45% of the edge
     - ``s_axi_*``, ``flush``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``axi_clk``, ``rst_n``, ``axi_rst_n``.
   * - South
     - four equal slices west of the keep-out, west to east
     - Lanes 0, 1, 2, 3. Each slice holds ``iss_valid``, ``iss_uop``,
       ``res_valid``, ``res_tag``, ``res_data``, ``wake_valid`` and ``wake_tag``
       of its lane, and forwarding slot 4, 5, 6 or 7.
   * - South
     - four equal slices east of the keep-out, west to east
     - Lanes 4, 5, 6, 7, with forwarding slots 0, 1, 2 and 3.

The full pin list, with each pin's edge, layer and centre, is the committed
file ``views/helvellyn_isu.pins``, generated from the routed database.

Forwarding slot s carries lane s's results into the other cluster, so it
leaves under the lanes that consume it, slot s under lane s+4 for slots 0 to 3
and under lane s-4 for slots 4 to 7. Vertical pins are on M3 and M5 and
horizontal pins on M4, at least two tracks apart. The block's timing assumes a
driver of the strength of ``BUFx2_ASAP7_75t_R`` on every input and a load of
5 fF on every output.


7. Keep-out and power
=====================

The block leaves a square keep-out of about 6% of its outline between its two
clusters, with its south side about 5 um above the south edge, for the
power-management team's droop and thermal sensor. It holds no cells and no M1
to M4 shapes. The block's M5 to M9 power straps pass over it.

Supply pins are on M9. The block holds its static IR drop to 3% per rail,
measured from its own M9 pins with 1.2 mW per SRAM as an estimate: 2.69% on
VDD and 2.47% on VSS with ideal supplies at its 12 pin shapes per rail (run
09, an estimate, since the SRAM's power is the estimate above). The drop of
the core's grid down to those pins adds to it, so the core must budget its
own drop against the 3% less the block's.

The keep-out holds no cell and no M1 to M4 shape. Wires on M5 to M7 and the
M8 and M9 straps may pass over it, the block's own and the core's.

8. Hold at the ports
====================

The block's hold slack at its ports at FF, from sign-off's timing of the
frozen block (run 09), is what the core's timing must keep. The worst input
port is ``s_axi_wdata[2]`` at +7.0 ps into ``LANE_EN``, and the worst
functional output is ``iss_uop[26]`` at +37.2 ps, with the 8 ps hold
uncertainty already taken. The timing models carry these arcs.

Inside the block, the thinnest hold margin is +2.6 ps at FF into a tag
SRAM's write data (+2.46 ps in the changed block). The SRAM clock pins hang
on their lane's gated register tree through two buffers of their own and
clock 7.9 to 31.8 ps after the mean of the block's registers at FF (13.0 to
49.0 ps at SS). The record of the SRAMs' clock arrival, per corner and per
SRAM, with the registers that feed and read them, is
``runs/12_sram_hold.rst``: the skew is a by-product of that branch and the
tree's spread, and every SRAM path meets hold and setup at every corner.


9. Views handed over
====================

The repository's Makefile builds the views below from a clean checkout with
``make eco-views``, from the late change's routed database. The late change
keeps the outline, pins and macros, so its abstract is the frozen block's.
The abstract, the three timing models and the pin order are committed in
``views/``, and sign-off's ``rebuilt`` check shows them equal to the ones just
built. Each timing model is written in a session of its own, with only that
corner's libraries loaded and from the ``func`` constraints without their
driving cells, which the model would otherwise count into every arc. The kit
has one set of extraction rules, so one SPEF serves every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout, merged with the cell and SRAM layouts.
   * - LEF
     - Abstract with the outline, pins, keep-out and routing obstructions.
   * - Liberty
     - Timing models at the slow (SS, 0.63 V, 100 C), typical (TT) and fast
       (FF) corners.
   * - Netlist
     - Routed gate-level netlist with the scan chains.
   * - SPEF
     - Parasitics of the routed block.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes.
   * - Pin order
     - The pin list of the abstract, by edge and position.


10. Pictures of the block
=========================

The pictures below are drawn from the routed DEF files that sign-off judged:
the frozen block's layout (built by the flow of commit 799e4ad, signed off
in run 09) and the changed block's layout (built by the flow of commit
823b288, signed off in run 13). The scripts are ``flow/unit_picture.py``,
``flow/density_map.py`` and ``flow/congestion_map.py``, run by
``make unit-pictures`` and ``make eco-unit-picture`` (commit b9a1a12); the
PNG files in ``runs/`` are their output.

.. image:: ../runs/units_eco.png
   :width: 100%
   :alt: Changed block's cells coloured by unit, the late change's cells framed

``runs/units_eco.png`` shows the changed block with each standard cell in
its unit's colour: cluster 0's four lanes in shades of blue and cluster 1's
in shades of green, each cluster's scoreboard, wake-up and tag-bus logic in
teal and yellow-green, dispatch orange, steering red and its last-producer
table pink, the two inter-cluster queues yellow and tan, the tags in flight
brown, AXI4-Lite, flush and the reset synchronizers violet, clock gates
magenta, clock-tree buffers black, the scan-enable tree cyan, and port and
repair buffers grey. The late change's 531 cells are framed in black; all
lie in the eight lanes (62 to 69 a lane), beside the inner SRAM columns and
toward the lanes' heads. Fill and tap cells are not drawn, and the 16 SRAMs
are named outlines. Registers take their unit from the RTL hierarchy in
their names, and the rest of the logic (about 60,000 cells that synthesis
and repair named) from the unit of most of its neighbours, so the borders
between units are approximate. Dispatch fills the north west, steering the
north middle and its table the north east; each cluster's lanes lie between
and around its SRAM columns, and each queue beside the cluster it forwards
into. ``runs/units.png`` is the same picture of the frozen block.

.. image:: ../runs/density.png
   :width: 100%
   :alt: Placement density of the frozen block per bin

``runs/density.png`` gives the placement density of the frozen block's
layout: standard-cell area over placeable area in bins of 4.32 x 4.32 um,
fill and tap cells left out, grey where less than a quarter of a bin can
hold cells. The block is at 0.62 overall, half the bins lie between 0.6 and
0.7, and the peak of 0.95 is on the north edge above the keep-out; the
densest bins are on the north and south edges and at the keep-out's north
corners. The magenta outlines are the late change's strips beside the inner
SRAM columns, held at 30% during placement.

.. image:: ../runs/congestion.png
   :width: 100%
   :alt: Routing track use of the frozen block per bin, all layers and each layer

``runs/congestion.png`` gives the routed track use of the frozen block's
layout: routed wire length over free track length in bins of 4.56 um (free
track length is the tracks less the SRAM obstructions, the keep-out's M1 to
M4 blockage and the supply wires), for M2 to M7 together and for each layer.
Use over the block is 0.33 and no bin reaches 1.0; the busiest bins are 0.86
on M6 and 0.84 on M4, in the south band. The red marks are the 1,076
global-routing cells that global routing left over capacity (most by one
track), along the inner columns' pin edges and the keep-out's sides;
detailed routing finished them without a violation.


11. Low-power revision
======================

The revision ``helvellyn_isu_lp`` replaces release 1.0 in the core's
floorplan without a change around it. Its abstract has release 1.0's size,
pins and layers, and its pin order file is equal to release 1.0's, because
the revision's pin step gives every signal pin the layer, shape and place
that it has in the late change's routed layout. Ports, port budgets, clocks,
modes and the keep-out are those of sections 1 to 8. The revision's views
are built by ``make lp-views`` into ``build/lp_views``, the abstract, the
three timing models and the pin order are committed in ``views/lp/``, and
sign-off's ``rebuilt`` check holds them equal to those just built. The
table gives what differs for the core.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (late change)
     - Revision
   * - Power on the bench's workload, TT
     - 115.02 mW
     - 65.04 mW
   * - Static IR drop, VDD and VSS
     - 2.69% and 2.48%
     - 1.53% and 1.45%
   * - Core clock insertion at SS, mean
     - 283.9 ps (frozen block)
     - 274.1 ps
   * - Worst setup slack at SS
     - +48.8 ps
     - +30.8 ps
   * - Worst hold slack at FF
     - +2.5 ps
     - +2.7 ps

The figures of the revision come from its sign-off run 40 and its own
checks on the layout of run 37 (``runs/17_lp_density.rst``). In release 1.1's
layout the worst setup path was a ``wake_*`` input, whose budget of 680 ps
the specification keeps with its register at the pin; the worst path of run
40 was not read for this note.

The pictures below are drawn from the revision's routed DEF of run 37 by the
scripts of section 10 (``make PNR_DIR=build/lp_pnr build/lp_pnr/final_units.png``
and the density and congestion maps alike).

.. image:: ../runs/units_lp.png
   :width: 100%
   :alt: Revision's cells coloured by unit

``runs/units_lp.png`` shows the revision's cells in the colours of section
10. The units lie where they lie in release 1.0; the SRAM clock gates are
among the clock gates (magenta) at the SRAM columns' pin sides.

.. image:: ../runs/density_lp.png
   :width: 100%
   :alt: Placement density of the revision per bin

``runs/density_lp.png`` gives the revision's final placement density, 0.60
on average with a peak of 0.96; the late-change strips, still held at 30%
during global placement, are the lighter columns beside the inner SRAMs.

.. image:: ../runs/congestion_lp.png
   :width: 100%
   :alt: Routing track use of the revision per bin

``runs/congestion_lp.png`` gives the revision's routed track use, 0.33 over
the block with a peak bin of 0.62 over all layers; the red marks are the
1,163 global-routing cells that its global route left over the adjusted
capacity, in the places of release 1.0's.


12. Scan enable
===============

The tester raises ``scan_en`` before a shift and lowers it after the last
shift edge, ahead of the at-speed capture in ``func``. Inside the block
``scan_en`` drives the scan enable of every scan flip-flop and the test
enable of every clock gate through its own buffer tree, and the ``shift``
constraints time it with the 0 to 5 ns budget of every port in that mode.
The timing models in ``views/`` and ``views/lp/`` are written from the
``func`` constraints, which hold ``scan_en`` at 0, so they have no arc from
it. The core's test timing takes the window below instead: ``scan_en`` must
be stable from the setup time before until the hold time after each rising
edge of ``clk`` at the block's pin. A negative hold time lets ``scan_en``
change that long before the edge.

The figures include the block's uncertainty (40 ps for setup and 8 ps for
hold, 20 ps more into the ``axi_clk`` registers) and its 5% derates. They come
from the project's scan-enable timing check (``make
eco-check-scan-enable-timing`` and ``make lp-check-scan-enable-timing``) on
the routed layouts of run 41, which give the flow figures of runs 11 and
37. The check times the slow and the fast corner only.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Release 1.0 (late change)
     - 235.0 ps
     - 27.9 ps
     - 179.2 ps
     - 9.8 ps
   * - Revision
     - 274.6 ps
     - -1.5 ps
     - 202.4 ps
     - -7.9 ps

Against the ``shift`` budget, counted from the mean clock arrival, the worst
slack of the paths from ``scan_en`` is +4,457.0 ps for setup and +144.6 ps for
hold in release 1.0's late change, and +4,430.3 ps and +157.5 ps in the
revision.

