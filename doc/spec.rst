=============================
Helvellyn-ISU specification
=============================

Helvellyn-ISU is the clustered in-order issue unit of the server core, one in
each of the chip's 96 cores. Rename sends it up to four decoded micro-ops a
cycle over a credit link. Steering places each micro-op in an in-order strand,
behind its producer where it can, so that dependent micro-ops form chains and
independent chains run side by side. Eight lanes, in two clusters of four,
each issue the oldest ready strand head every cycle to their own execution
unit, so up to eight micro-ops leave per cycle. Results that a consumer in the
other cluster needs are forwarded across through inter-cluster queues. Firmware
sets the lanes in use through an AXI4-Lite register, which lets the core be
scaled down. The steering scheme follows "WiDGET: Wisconsin Decoupled Grid
Execution Tiles" (ISCA 2010 talk), sections "Steering Heuristic", "Instruction
Steering Mechanism", "Steering Example" and "Instruction Buffers".

The block is built in ASAP7 for 0.8 GHz at the slow corner, with about 50,000
cells and 16 SRAM macros, placed flat as one level. Port behaviour, cycle by
cycle, is given in the Helvellyn-ISU interface document, which this
specification does not repeat.


1. Operation
============

A group of up to four micro-ops arrives on ``disp_*`` and is written into the
dispatch input register. When the dispatch buffer is empty, steering reads the
group straight from that register in the next cycle. Otherwise the group joins
the buffer, which holds the micro-ops for which rename has used credits.

Steering works in two stages. The first looks up the last producer of every
source in the last-producer table, finds the nearest older producer within the
group, and compares every source with the destinations of the group in the
second stage, so that a chain across consecutive groups keeps its producer's
place. The second stage chooses strands. A micro-op follows the producer of
its first source, else of its second, when that producer is still the tail of
its strand, the strand is not full and the lane is enabled and not yet written
in this cycle. Each strand has a tail register (tag and valid) that every
placement into it replaces, so an entry is the tail exactly while its tag is in
that register, and a producer with a consumer behind it is no longer a tail.
A producer in the same group is never followed in the same cycle, because its
lane is already written, so its consumer takes an empty strand or waits one
cycle.

Otherwise the micro-op takes the lowest-numbered empty strand of an open lane.
Lanes are taken round robin from a rotation point that advances by the number
of such placements, in the producer's cluster first when the micro-op has a
producer (through an in-group producer, that producer's preferred
cluster), and in the rotation point's cluster when it has none. A lane is open
when it is enabled, has an empty strand and is not the lane of a group
member's producer. The group is placed in program order up to the first
micro-op that cannot be placed (a squashed destination, no open lane, or a
clash between the two cluster orders), and the rest wait in the holding
register for the next cycle. Credits are returned as micro-ops leave the
buffer for the first stage, so the buffer never holds more than rename's
credits, whatever steering holds.

A placed micro-op crosses to its lane in one registered cycle (W) and is
written into its strand. Each strand keeps its first entry (the head) and the
entry behind it in flip-flops and all its entries in two SRAMs, one for the tag
half of the micro-op and one for the payload half. In every cycle each lane
selects, among its heads whose sources are ready, the one with the oldest ROB
index. The selected entry's payload is read from the payload SRAM in the next
cycle and the micro-op is on ``iss_*`` one cycle later.

A single-cycle micro-op's destination tag is broadcast in its cluster in the
cycle it is selected. Every head, every entry behind a head, every micro-op
arriving at W and every refill compares its sources with these tags in the same
cycle, so a dependent micro-op in the same cluster is selected in the next
cycle and issued one cycle after its producer. The tags are also written into
the cluster's ready scoreboard and, one cycle later, into the other cluster's
scoreboard, so a dependent there is issued two cycles after its producer.
Multi-cycle micro-ops wake their consumers through ``wake_*``, four cycles
ahead of their result.

Heads learn of tags from the other cluster through the scoreboard. Each lane
has one scoreboard read for the micro-op at W and one lookup per cycle, which
goes to a refill when one is due and otherwise to the oldest head of the lane
that has a source not yet known to be ready. Both reads see the scoreboard
writes of the same edge. The scoreboard bit of a tag is cleared when a new
producer of that tag is written into its lane, and set by the tag's broadcast.

Each result on ``res_*`` is registered once in the inter-cluster queue and
leaves on the forwarding slot of its lane in the next cycle, in time for a
consumer issued in that cycle. Its consumer mask, which steering wrote when it
placed consumers in the other cluster, is read one cycle before the result
arrives, for the result that the lane owes (a single-cycle micro-op issued in
the previous cycle, or a multi-cycle one whose wake-up came four cycles
before). A 160-entry read does not fit between the result's arrival at 680 ps
and the queue register.


2. Units
========

The unit is built from the modules below, one per file.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Function
   * - ``helvellyn_isu``
     - 1
     - Top level, wiring only.
   * - ``isu_dispatch``
     - 1
     - Dispatch input register, 24-entry dispatch buffer, credit register and
       start-up credit counter.
   * - ``isu_steer``
     - 1
     - Last-producer table (160 entries of lane, strand and valid), a tail
       register per strand in place of the plan's "has a consumer" bit, strand
       occupancy counts, S1 and S2 stages with the holding register, the lane
       write registers (W) and the core's copy of the lane-enable mask.
   * - ``isu_cluster``
     - 2
     - Ready scoreboard (160 bits), tag broadcast, lane lookups and the
       registered tag bus to the other cluster.
   * - ``isu_lane``
     - 8
     - ``STRANDS`` strands of 16 entries, head and next flip-flops, the two
       SRAMs, age select, refill and the issue register.
   * - ``isu_xq``
     - 2
     - Inter-cluster queue of one direction. Consumer-mask table (160 entries
       of four bits) and one register per source lane.
   * - ``isu_inflight``
     - 1
     - Tags in flight and squashed tags in flight (160 bits each).
   * - ``isu_flush``
     - 1
     - Flush register at the west edge, one registered stage per cluster.
   * - ``isu_axil``
     - 1
     - AXI4-Lite slave with ``LANE_EN``, ``STATUS`` and ``ID``.
   * - ``isu_sram_64x64``
     - 16
     - Wrapper of the 64 x 64 register-file macro.
   * - ``isu_clock_gate``
     - many
     - Wrapper of the integrated clock gate, test enable on ``scan_en``.
   * - ``isu_reset_sync``
     - 2
     - Reset synchronizer of each domain, built on the two-flop
       synchronizer ``isu_sync``.


3. Pipeline
===========

A ready micro-op that meets no contention passes seven stages, from ``disp_*``
in cycle 0 to ``iss_*`` in cycle 6. The stages and their places in the floorplan
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 58 26

   * - Cycle
     - Stage
     - Work
     - Where
   * - 0
     - D
     - Dispatch input register, buffer write, credit register.
     - North edge
   * - 1
     - S1
     - Last-producer lookup for eight sources, dependence matrix within the
       group, candidate lanes, compare with the group in S2.
     - North centre
   * - 2
     - S2
     - Strand choice by a fixed-depth conflict matrix, hold into the holding
       register, table and count update, mask write enable.
     - North centre
   * - 3
     - W
     - One cycle of wire to the lane. Scoreboard read and tag compare for the
       arriving micro-op. Written into head, next or SRAM at the end.
     - North side of each lane
   * - 4
     - X
     - Wake-up and select. Compare with the cluster's local tags, select the
       oldest ready head, broadcast its tag, lookup. One cycle with no stage inside.
     - Lane heads
   * - 5
     - R
     - Payload SRAM read of the selected entry. Tag SRAM read of the refill.
     - Lane SRAMs
   * - 6
     - I
     - Issue register drives ``iss_*``.
     - South edge, under the lane

The dependence timing follows from these stages. The table gives, for a
producer selected in cycle t, the earliest cycle in which a consumer is
selected, and where it gets its operand.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Producer and consumer
     - Consumer selected
     - Operand
   * - Single-cycle, same cluster
     - t+1
     - Execution units' bypass (issued in the result cycle)
   * - Single-cycle, other cluster
     - t+2
     - ``fwd_*`` (issued one cycle after the result)
   * - Multi-cycle, same cluster, wake-up in w
     - w+2
     - Execution units' bypass
   * - Multi-cycle, other cluster, wake-up in w
     - w+3
     - ``fwd_*``

The wake-up lead of four cycles is the distance from ``wake_*`` to the result
that makes a same-cluster consumer issue in the result cycle. A wake-up in
cycle w is registered at the pin and broadcast in w+1, the consumer is selected
in w+2, read in w+3 and issued in w+4, the cycle of the result.

A lane that broadcasts a registered wake-up selects no single-cycle micro-op in
that cycle, because that micro-op's result would come in the same cycle as the
multi-cycle result. The wake tag takes the lane's one local tag slot in that
cycle, so each lane contributes at most one local tag per cycle.


4. Memories
===========

Each lane has two SRAMs, both the ASAP7 64 x 64 register file with one read and
one write port, behind the wrapper ``isu_sram_64x64`` with both ports on
``clk``. The table gives their use.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Value
     - Note
   * - Macros
     - 16
     - Two per lane, unchanged for every value of ``STRANDS``.
   * - Tag SRAM
     - bits 63:0 of each entry
     - Read for the refill of the entry behind a head.
   * - Payload SRAM
     - bits 127:64 of each entry
     - Read in R for the selected entry.
   * - Word address
     - strand x 16 + entry
     - Entry is the place in the strand's circular order, 0 to 15.
   * - Words used
     - ``STRANDS`` x 16
     - 64 at ``STRANDS`` = 4, 32 at ``STRANDS`` = 2.
   * - Read
     - address at edge n, data in cycle n
     - A read of the word written at the same edge returns the old word.
   * - Write-through
     - refill from the write port
     - A refill reading the word being written takes the write data.
   * - Macro size
     - 8.36 x 28.0 um
     - Pins on M4, on one long side.

Every entry of a strand has its word in both SRAMs. The head and the entry
behind it are also held in flip-flops (tag half and two ready bits), so the
compare and select never wait for an SRAM read. An entry being written counts
as present when the lane decides whether a refill is due, so an entry appended
just as its strand drains follows without a gap.

``STRANDS``, the number of strands per lane, is the parameter that moves area
most. It is accepted from 2 to 4 with the macro count unchanged, and it is set
at first synthesis to the value that comes nearest to 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value
   * - ``STRANDS``
     - 2 (92,068 cells at 4, 84,300 at 3)
   * - Cells at that value
     - 77,956 after synthesis of the frozen RTL, 16 SRAM macros among them
   * - Strands in the unit
     - 8 x ``STRANDS``
   * - Head and next flip-flops per lane
     - ``STRANDS`` x 2 x 66


5. Derived sizes
================

The dispatch buffer covers the credit round trip at four micro-ops a cycle. A
micro-op sent in cycle t leaves the buffer in t+1 without a stall, and its
credit is returned in t+2. Rename can use it in t+3 at the earliest and uses it
by t+6 when it has work. A credit is therefore away from rename for at most six
cycles, and 6 x 4 = 24 credits keep dispatch at four a cycle. The buffer has 24
entries, one per credit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step of the credit loop
     - Cycle
   * - Micro-op on ``disp_*``
     - t
   * - Leaves the buffer for steering
     - t+1
   * - Credit on ``cred_return``
     - t+2
   * - Credit used by rename, earliest and latest
     - t+3 to t+6
   * - Credits needed at four a cycle
     - 6 x 4 = 24

The other sizes are fixed by the function: 160 tags of 8 bits, a 160-bit
scoreboard per cluster, 160-entry last-producer and mask tables, eight
forwarding slots of one result each, and a 16-entry strand as in the
reference's "Instruction Buffers" section. At ``STRANDS`` = 2 a strand is
reused about four cycles after it is chosen, which the sustained workload run
must show still holds four dispatches a cycle.


6. Clocking
===========

Both clocks come from the core's clock controller, which divides ``axi_clk``
from the same source by two with rising edges aligned. They are created on
their own ports and timed together as related clocks, and every path between
them is a single-cycle path at the core period. The table lists the clocks in
each mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Note
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - Core clock, port at the north edge centre.
   * - ``axi_clk``
     - 2.5 ns
     - 10 ns
     - ``clk`` divided by two, rising edges aligned. Port on the west edge.

Setup uncertainty is 40 ps and hold uncertainty 8 ps on every clock. The two
clock ports are driven from separate points of the chip's tree, so their
arrival can differ outside the block, where sign-off of the block does not see
it. The chip keeps that difference within 20 ps, and the constraints add 20 ps
to the setup and hold uncertainty of every path between ``clk`` and ``axi_clk``,
in both directions. Crossings between the clocks are therefore timed at 60 ps
setup and 28 ps hold uncertainty.

Each clock has its own tree. The two trees are balanced so that their skew at
the crossing registers is within the reach of hold repair. The SRAM clock pins
hang on the register tree of their lane, not on a separate macro tree.

Clock gating is written in the RTL through ``isu_clock_gate`` for each strand's
register group, each lane, each row group of the tables and each entry group
of the dispatch buffer, and synthesis infers more. A lane's gate closes once
the lane is disabled and drained. ``scan_en`` drives the test enable of every
gate, so every gate is open in scan shift. The target is at least 85% of the
registers behind a clock gate. The rest are registers that can change in any
cycle and gain nothing from a gate: the scoreboards, the vectors of tags in
flight, the pin registers of results and wake-ups, and the valid bits of the
pipeline.


7. Resets
=========

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the port. Each
goes through ``isu_reset_sync`` (two flip-flops) in its own clock domain and
becomes an active-high synchronous reset inside. No flip-flop has an
asynchronous reset, so each has a scan equivalent, and the clocks run during
reset. Every control bit has a reset. Data registers that need none (SRAM
contents, payload registers, queue data) have none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core reset alone
     - Strands, buffer, tables, queues, scoreboards (all ready), tags in
       flight and credits are cleared. ``iss_valid``, ``fwd_mask`` and
       ``cred_return`` are 0 and ``disp_valid`` is ignored. The AXI4-Lite slave
       keeps working and ``STATUS.CORE_RESET`` reads 1. After release the unit
       returns its 24 credits, starting ``CREDIT_DELAY`` = 16 cycles later.
   * - AXI4-Lite reset alone
     - No AXI4-Lite handshake completes, and every ready and valid output of
       the slave is 0. ``LANE_EN`` returns to 8'hFF, which the core takes as an
       ordinary lane-enable change. Dispatch and issue go on.

The start-up credits wait 16 cycles because the two resets, and rename's own,
are released through different synchronizers. A credit returned while rename
is still in reset would be lost. Rename must be out of reset by the time the
first credit arrives.


8. Modes and scan
=================

The block has two modes, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Mode
     - ``scan_en``
     - Clocks and timing
   * - ``func``
     - 0
     - ``clk`` 1.25 ns, ``axi_clk`` 2.5 ns. Capture of scan tests runs at speed
       in this mode.
   * - ``shift``
     - 1 while shifting
     - Both clock ports carry the tester clock at 10 ns from one source. Port
       budgets of 5 ns in and out, ``scan_en`` included.

Every flip-flop is a scan flip-flop. They are stitched into 16 chains, each
within 10% of the others' length, by location after global placement. A chain
that passes from one clock to the other has a lockup latch at the crossing. No
chain ends on the first stage of a synchronizer. ``scan_en`` has its own buffer
tree. ``scan_out`` is tied to 0 in the RTL and driven by the chains once they
are stitched.

``scan_en`` rises before a shift and falls after the last shift edge, ahead of
the capture in ``func``, both at the tester clock. The ``shift`` constraints
time it like the other inputs, through its tree to the scan enable of every
scan flip-flop and the test enable of every clock gate, at both corners. The
``func`` constraints hold it at 0.


9. Floorplan
============

The outline is a rectangle twice as wide as it is tall, sized for 50%
starting utilization (cells and macros over the core area). The first estimate
rests on about 50,000 cells at an average of 0.15 um\ :sup:`2` and 16 macros of
234 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Cell area, first estimate
     - 50,000 x 0.15 = 7,500 um\ :sup:`2`
   * - Macro area
     - 16 x 8.36 x 28.0 = 3,745 um\ :sup:`2`
   * - Core area at 50%
     - 2 x 11,245 = 22,490 um\ :sup:`2`
   * - Outline, width = 2 x height
     - about 210 x 105 um (first estimate)
   * - Outline at RTL freeze
     - die 248.400 x 124.200 um (30,851 um\ :sup:`2`), core 246.240 x
       122.040 um (30,051 um\ :sup:`2`), 49.35% starting utilization
   * - Sensor keep-out, 6% of the outline
     - about 36 x 36 um planned; 43.09 x 43.20 um (6.03%) on the frozen
       outline
   * - Keep-out position
     - between the clusters, south side about 5 um above the south edge
   * - Region density ceiling
     - about 60%

The outline is fixed at RTL freeze, from the cell area of the synthesized
netlist with ``STRANDS`` = 2 (11,085 um\ :sup:`2` of cells and 3,745
um\ :sup:`2` of macros at 50%), and does not change for the late change.
The first estimate assumed 50,000 cells, so the frozen outline is larger.

**Planned size.** The planned size is corrected to the count of the frozen
RTL's synthesis, 77,956 cells at ``STRANDS`` = 2 (run 08), against the first
estimate of about 50,000. The estimate counted the strands, arbiters and
queues, but not the 128-bit micro-op carried in flip-flops through dispatch
and steering, nor the fan-out buffers of those wide registers. Neither is
padded nor cut. The table below gives both counts by kind of cell.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Cells
     - Synthesis
     - What they are
   * - Flip-flops
     - 14,202
     - dispatch input register and 24-entry buffer 3,666, steering stages,
       holding register and W registers 3,516, lanes 8 x 493, queues
       2 x 1,072, in-flight vectors 392, scoreboards 2 x 160, AXI4-Lite 61
   * - Clock gates
     - 670
     - per buffer entry group, strand, lane, table row group and stage
   * - Logic
     - 49,127
     - selects, compares, muxes of the buffer and steering, queue masks
   * - Buffers and inverters
     - 13,939
     - fan-out of the wide registers' enables and selects
   * - Ties
     - 2
     -
   * - SRAM macros
     - 16
     - two per lane
   * - Total
     - 77,956
     - against about 50,000 first estimated

The block is laid out along its data flow, from rename at the north edge to the
execution units at the south edge.

::

                    north: disp_*, cred_return, clk
   +------------------------------------------------------------------+
   | AXI  | dispatch buffer |  steering: table, counts, S1, S2          |
   | flush|------------------------------------------------------------|
   | scan |  W registers, lanes 0-3   |   W registers, lanes 4-7       |
   |------|  scoreboard 0             |   scoreboard 1                 |
   | L0   L1   L2   L3  | queues, masks, in-flight | L4   L5   L6   L7   |
   | SRAM columns,      | tag buses                | SRAM columns,      |
   | heads, arbiters    +--------------+           | heads, arbiters    |
   |                    |   keep-out   |           |                    |
   | issue registers    |              |           | issue registers    |
   +------------------------------------------------------------------+
     south: iss, res, wake per lane, lanes 0-3 west and 4-7 east,
            fwd slots 4-7 under cluster 0 and slots 0-3 under cluster 1

The regions are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Content and reason
   * - North-west corner
     - AXI4-Lite slave, flush register and scan logic. Their pins stay on the
       west edge, and both clusters get the same width below.
   * - North strip
     - Dispatch buffer and steering, next to the ``disp_*`` pins.
   * - North side of each lane
     - The lane's W registers, where steering's wires arrive.
   * - Lane areas
     - Each lane's two SRAMs in one column, the payload SRAM to the south
       towards the issue register and the tag SRAM above it. Within a
       cluster the columns of the first lane pair stand at the cluster's west
       side and those of the second pair at its east side, pins facing
       inwards, so that the cluster's heads lie close together between them
       for the broadcast. The two columns of a pair are separated by a
       channel without cells for the outer column's pins. Only heads,
       comparators, arbiters and issue registers stand beside the SRAMs.
   * - Centre, above the keep-out
     - Inter-cluster queues with their mask tables, the tag-bus registers and
       the in-flight vectors, between the two clusters.
   * - South edge
     - Issue registers and the ``wake_*`` registers, under their lanes.
   * - Late-change strips
     - Two strips of about 3 um beside the inner column of each lane pair,
       held to 30% placement density, for the pass counters of the late
       change (about 25 flip-flops and 150 gates a lane).

The keep-out holds no cells and no M1 to M4 shapes. The M5 to M9 grid passes
over it, and the cross-cluster tag buses run around its north side. The
floorplan script checks each region's density against the 60% ceiling and
keeps a halo around each macro for the hold buffers on its inputs.

The pins are placed by edge as below. The order along each edge is given in the
Helvellyn-ISU integration notes.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - ``disp_valid``, ``disp_uop``, ``cred_return``, ``clk`` at the centre
     - 520
     - M3, M5
   * - South
     - ``iss_*``, ``res_*``, ``wake_*`` under their lanes, ``fwd_*`` slots under
       the consumer cluster
     - 2,296
     - M3, M5
   * - West
     - ``s_axi_*``, ``flush``, ``scan_*``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       in the north part of the edge
     - 143
     - M4

The south edge carries 1,148 pins under each cluster. Over a cluster about 87 um
wide, M3 (36 nm pitch) and M5 (48 nm pitch) give about 4,200 tracks. With pins
at least two tracks apart there are about 2,100 places, so the pins fit under
their own lanes.

The power grid has M1 and M2 rails, straps on M5 and M6 every 5.4 um, on M7
every 10.8 um, and on M8 and M9 every 21.6 um, with the block's supply pins on
M9. Signals are routed on M1 to M7 only. The
static IR drop is held to 3% per rail, taking 1.2 mW per SRAM as an estimate.


10. Timing budgets
==================

Port budgets count from the mean clock arrival at the registers. For an input,
the time left inside is the period less the external delay, the 40 ps setup
uncertainty and the setup time of the capturing register (taken as 20 ps), with
the 5% derate on the path. For an output it is the period less the external
delay and the uncertainty, with the derate on clock-to-output and wire. The
estimates are from the architecture and are replaced by the first placed
timing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 50

   * - Port path
     - Delay
     - Left
     - Left after derate
     - Path and estimate
   * - ``disp_*`` in
     - 560
     - 630
     - 600
     - Pin to the dispatch input register at the north edge. Short.
   * - ``res_*`` in
     - 680
     - 510
     - 486
     - Pin to the queue register above the keep-out, through the mask read
       by tag and the squashed check. About 490 estimated, so this path has
       no margin (risk 3).
   * - ``wake_*`` in
     - 680
     - 510
     - 486
     - Pin to its register at the pin, through the squashed check by tag.
       About 300 estimated.
   * - ``flush`` in
     - 625
     - 565
     - 538
     - West pin to the flush register, the dispatch input register, the
       buffer and the credit register. About 250 estimated.
   * - ``s_axi_*`` in
     - 1250
     - 1190
     - 1133
     - On the 2.5 ns ``axi_clk``. Ample.
   * - ``iss_*`` out
     - 500
     - 710
     - 676
     - Issue register at the south edge to its pin. Short.
   * - ``fwd_*`` out
     - 560
     - 650
     - 619
     - Queue register above the keep-out to the pins under the other
       cluster, up to about 150 um of wire. About 200 estimated.
   * - ``cred_return`` out
     - 560
     - 650
     - 619
     - Credit register at the north edge. Short.
   * - ``s_axi_*`` out
     - 1250
     - 1210
     - 1152
     - On ``axi_clk``. Ample.

All figures are in ps. The ports in ``shift`` have 5 ns budgets against the
10 ns tester clock and are not critical.

The paths inside the block that set the clock are listed below. Each has the
1.25 ns period less 40 ps uncertainty, about 50 ps clock-to-output and 20 ps
setup, which leaves 1,140 ps, or about 1,085 ps of logic and wire after the
derate.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Path
     - Content
     - Estimate
   * - Wake-up and select loop
     - Ready bits of a cluster's heads, age select in each lane, tag mux,
       broadcast across four lane columns, compare in every head, next,
       W arrival and refill, ready bits back into the head flip-flops.
     - 850 ps
   * - Select and lookup
     - The same loop with the lane's lookup grant after the select, the
       scoreboard read and the read-through of that edge's writes.
     - 1,060 ps
   * - Cross-cluster tag bus
     - Tag-bus register at the source to the other cluster's scoreboard
       write and read-through, about 150 um of wire around the keep-out.
     - about 550 ps
   * - Steering S2
     - Conflict matrix over four micro-ops with precomputed candidates,
       16 to 18 gate levels.
     - about 800 ps
   * - ``LANE_EN`` to the core's copy
     - ``axi_clk`` to ``clk``, one core period, 60 ps setup uncertainty.
     - short
   * - ``STATUS`` inputs
     - ``clk`` to ``axi_clk``, one core period, 60 ps setup uncertainty.
     - short

The cross-cluster path has one cycle of wire for each of its two buses. The
tag bus is registered at the source, crosses in one cycle and is written into
the other scoreboard, so a dependent is selected two cycles after its producer.
The operand bus has exactly one register between ``res_*`` and ``fwd_*``. A
result arriving 680 ps into cycle r is registered at the end of r and leaves
on ``fwd_*`` in r+1, the cycle in which a consumer selected two cycles after
its producer is issued.

Hold between the two clock trees and into the SRAMs needs about 50 ps at every
corner. A halo around each macro keeps room for the hold buffers.


11. Special cases
=================

**Flush.** A flush in cycle f goes straight from the port to the dispatch input
register, the buffer and the credit register, which are cleared at the end of
f. Steering is cleared at the end of f+1, and both clusters and queues at the
end of f+2. Every tag in flight at that edge becomes squashed. Late results and
wake-ups of squashed tags are dropped, and steering holds a micro-op whose
destination is still squashed in flight, because its consumers would otherwise
take the old result. The scoreboards are set all ready, which is safe because a
new producer of a squashed tag is not placed until the tag is free. The
Helvellyn-ISU interface, section "Flush", gives the cycles.

**Lane disable.** The core's copy of ``LANE_EN`` is taken at every ``clk``
edge. Steering stops placing into a disabled lane from the cycle after the copy
changes. Micro-ops already in the lane are issued, and once the lane is empty
its clock gate closes and ``STATUS.DRAINED`` shows it. A write of 0 is refused,
so one lane is always enabled.

**Result-port reservation.** A lane selects no single-cycle micro-op in the
cycle in which it broadcasts a registered wake-up. The reservation also holds
for a wake-up whose tag is squashed, because its result still arrives.

**Starvation of a head waiting on a remote tag.** A head learns of a tag from
the other cluster only through its lane's lookup, which a refill takes first.
A lane that issues from other strands with refills every cycle never gives the
lookup to that head, so younger heads of the lane can pass it without end. The
design is frozen with this behaviour.

**Pass bound (late change).** The late change bounds the passes of a head. It
is an ECO in the late-change strips beside the lane SRAMs (section 9): the
outline, the pins and the macros are kept, and at least 97% of the standard
cells stay where they are. A head is passed in a cycle in which it is a valid
head with a source not yet ready and a younger head of its lane is selected.
The bound is 16 passes. Passes are counted from the cycle in which the entry
becomes a waiting head, whatever source it waits on, because the lane cannot
tell when a tag of the other cluster is ready. A head that enters ready is
never counted. Each lane adds the registers below, clocked by the lane clock.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Next state
   * - Pass count, one per strand
     - 5
     - 0 at the core reset, at a flush, when the strand's head is selected
       and while the strand has no head, so a new head starts at 0.
       Otherwise one more in each cycle in which the head is passed, up to
       the bound, where it stays. Bit 4 is 1 when the head is at the bound.
   * - Block mask
     - ``STRANDS``
     - Bit s is 1 when head s is younger than a head at the bound. Loaded at
       every edge from the next state of the pass counts and of the age
       order (the inputs of the age matrix), so it is 0 after a flush and
       the core reset.
   * - Lookup turn
     - 1
     - 1 when the head that holds the block takes the next lookup that no
       refill takes. Set when a block begins, inverted in each cycle of a
       block in which no refill arrives, 0 while no head is at the bound.

A head at the bound holds the block, and of two heads of one lane at the bound
the older holds it. The younger is then masked itself, and its count stays,
because every head that could pass it is masked too. In the age select each
strand's request goes through one AND with the inverted mask bit, so no head
younger than the holding head is selected until the holding head is. Older
heads are still selected. Because the mask is loaded from next-state values, it
applies from the cycle after the pass that reaches the bound, and a head that
enters a strand during the block is compared with the holding head at the edge
at which it enters. The table gives the cycles of a block whose last pass is in
cycle p and whose holding head is selected in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - p
     - A younger head is selected and the holding head is passed for the last
       time. At the end of p its count reaches the bound and the mask is
       loaded.
   * - p+1
     - No head younger than the holding head is selected. A refill due from
       the select of p takes the lookup. Otherwise the holding head takes it.
   * - p+2 on
     - Lookups that no refill takes alternate between the holding head and
       the oldest waiting head, the holding head first.
   * - s
     - The holding head is selected. At the end of s its count is cleared and
       the mask keeps only the heads younger than another head at the bound.
       It is on ``iss_*`` in s+2.
   * - s+1
     - Heads younger than it may be selected again, unless they are younger
       than another head at the bound.

**Pass bound: lookup during a block.** A refill keeps the lookup, also the
refill already in R when a block begins, because the refilled entry gets its
scoreboard bits only through that lookup. The lookups that no refill takes
alternate as the table gives. When no head older than the holding head waits,
the holding head is the oldest waiting head and takes each of them. In the
holding head's turn, the heads older than it are taken out of the lookup choice
by one AND per head, fed from the turn, mask and count registers. The turn
moves only in cycles without a refill, so the holding head gets a lookup within
two such cycles. No deadlock follows. During a block a refill arrives only in
cycle p+1 or in the cycle after a head older than the holding head is selected,
and only micro-ops already in the lane are older than it, so refills cannot
take every cycle. The holding head does not take the lookup ahead of an older
waiting head in every cycle, because its operand can depend, through the other
cluster, on that older head, which learns of its own remote tag only through
this lookup.

**Pass bound: long wait.** A head at the bound whose operand comes hundreds of
cycles later stalls the younger heads of its lane until it issues, by design.
The core sees fewer issues on that lane, only from heads older than the holding
head. Steering does not see the block: it goes on placing into the lane's
strands until they are full, credits return as micro-ops leave the dispatch
buffer, and when no micro-op can be placed the buffer fills and dispatch waits
until the head issues. The other lanes issue as usual.

**Pass bound: flush, lane disable, reset and squash.** A flush clears the
counts, the mask and the turn at the edge at which it clears the strands, the
end of f+2. A lane disable clears nothing: the lane issues what it holds, with
its counts and block, and when it is empty its counts and mask are already 0,
before its clock gate closes. The core reset clears them. No head in a strand
has a squashed destination: a tag is squashed only while it is in flight, after
its micro-op has issued and left its strand, the strands are cleared at the
edge that squashes, and steering holds a new micro-op whose destination is
still squashed. A squashed micro-op is not dropped, only its late result and
wake-up are, so the count needs no squash input. No head waits on a squashed
tag either, since after a flush every source not produced by a micro-op
received after it counts as ready.

**Pass bound: timing.** The change adds no stage. The mask is a register and
enters the age select through one AND, and the lookup choice gains one AND
input, also from registers. Tag select, broadcast, compare and age select stay
in one cycle, so a dependent single-cycle micro-op in the same cluster is still
selected in the cycle after its producer. The counts and the next state of the
mask and turn hang after the select on the grants, the waiting bits and the
inputs of the age matrix, and end at their own registers. Each tap on a net of
the loop adds one buffer input. The result-port reservation holds, because the
mask only removes requests. The 8-cycle bound of the Helvellyn-ISU interface,
section "Issue timing", holds: nothing changes between ``disp_*`` and the
select, and in a lane with no head at the bound the mask is 0, so a ready
micro-op entering an empty strand is selected as in the frozen design. A head
at the bound counts as a contending head.

**Pass bound: cost.** Each lane adds 6 x ``STRANDS`` + 1 flip-flops: 13
with about 55 gates at ``STRANDS`` = 2, and 25 with about 140 gates at
``STRANDS`` = 4, the figure the strips are sized for. At ``STRANDS`` = 2 the
eight lanes add about 550 cells, and each lane's cells take about
10 um\ :sup:`2` of the 50 um\ :sup:`2` its strip allows at 30%. A test of the
case starves on the frozen design and passes after the change.


12. Risks
=========

The risks carried into the implementation are listed below with their
mitigation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - No.
     - Risk
     - Mitigation
   * - 1
     - Wake-up and select loop in one cycle at the slow corner, about 25 ps
       left on the lookup path.
     - Heads beside their SRAMs with the columns on the outer sides of lane
       pairs, LVT on the loop, SLVT within the 28% limit where needed.
   * - 2
     - Cross-cluster tag and operand buses in one cycle of wire around the
       keep-out.
     - Registers at the source and above the keep-out, routes on M5 to M7
       north of the keep-out.
   * - 3
     - ``res_*`` to the queue register has no margin after derate.
     - LVT, registers at the pins. If placed timing misses, the mask is read
       one cycle ahead from the issue or the wake-up that precedes the result.
   * - 4
     - Steering placement loop.
     - Candidates and dependence matrix precomputed in S1, fixed-depth
       conflict matrix in S2.
   * - 5
     - Cell count against about 50,000.
     - ``STRANDS`` = 2, the smallest accepted value, gives 77,956 cells.
       The planned size is corrected to that count (section 9), with the
       cause: the 128-bit micro-op carried through the buffer, both steering
       stages and the W registers, and the fan-out buffers of those
       registers.
   * - 6
     - Hold between the ``clk`` and ``axi_clk`` trees and into the SRAMs.
     - Balanced trees, 20 ps port arrival difference in the constraints,
       halo for hold buffers.
   * - 7
     - ``wake_*`` into its register, with the squashed check.
     - Register at the pin, LVT.
   * - 8
     - South pin density, 1,148 pins under each cluster.
     - Pins on two vertical layers (M3 and M5), spread under their lanes.


13. Low-power revision (release 1.1)
====================================

Release 1.1 adds a low-power revision of the block, the level
``helvellyn_isu_lp``, built beside the levels ``helvellyn_isu-base`` and
``helvellyn_isu-eco`` of release 1.0. Release 1.0 is signed off and does not
change. The revision is a drop-in for release 1.0 in the core's next
tape-out. Its RTL carries the late change (section 11), the clock of each
SRAM port is gated by the accesses of that port, and the hold cells of
release 1.0 are cut at their cause. The table gives what the revision is
built from.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Level
     - ``helvellyn_isu_lp``
   * - Sign-off configuration
     - ``signoff/helvellyn_isu_lp.toml``
   * - RTL
     - Release 1.0's RTL with the late change's patch and new file, then the
       revision's patch ``lp/rtl.patch``. Make applies them to a copy, so the
       RTL of release 1.0 is not changed.
   * - Bench
     - The late change's bench, unchanged.
   * - ``STRANDS``
     - 2
   * - Layout
     - A new layout by release 1.0's stages, with the revision's own pin
       step (pins as in the late change's layout), clock-tree step and hold
       repair (``lp/flow``).

**Power of release 1.0.** The table gives the power of release 1.0 on the
bench's workload by part, from the sign-off power report of run 25 (the
frozen block, release 1.0.1), whose figures equal those of run 09.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Part
     - mW
     - Content
   * - SRAM clock pins
     - 68.92
     - Internal power of the 16 ``fakeregfile_64x64`` on ``rclk`` and
       ``wclk``.
   * - SRAM estimate
     - 19.2
     - 1.2 mW per SRAM (section 9) for 16 SRAMs.
   * - SRAM leakage
     - 2.06
     -
   * - SRAM read data
     - 0.03
     - Switching of the nets that the SRAMs drive.
   * - Registers
     - 7.23
     - Flip-flops and latches.
   * - Clock tree buffers
     - 3.91
     -
   * - Clock gates
     - 0.62
     -
   * - Hold cells
     - 0.96
     -
   * - Other logic
     - 11.91
     - Every other standard cell.
   * - Total
     - 114.85
     -

The SRAM clock pins take most of the power because the SRAM's Liberty view
puts 1.345 pJ on each rising and each falling edge of ``rclk`` and ``wclk``,
whether the port is enabled or not. Sixteen SRAMs with two clock pins, two
edges a cycle and 1.345 pJ an edge give 16 x 2 x 2 x 1.345 pJ x 0.8 GHz =
68.9 mW. In release 1.0 both pins hang on the lane clock (section 6), which
runs in every cycle in which the lane is enabled.

**Power budget.** The revision's goal is a ``power_mw`` of at most 90 mW on
the same workload. The SRAM estimate and leakage take 21.3 mW of it, whatever
the clocks do. The standard cells took 24.6 mW in release 1.0, and the budget
allows them about 25.5 mW, which covers the cells of the late change (0.17 mW
more than the frozen block in sign-off) and the 32 SRAM clock gates. About
43 mW are left for the SRAM clock pins, so each SRAM port may be enabled in
at most about 62% of the cycles on average.

At four dispatches and four issues a cycle over eight lanes, each lane
writes an entry in about half the cycles and selects a head in about half
the cycles. Each port is then enabled in about half the cycles, the SRAM
clock pins take about 34 mW and the block about 80 mW. The tag SRAM's read
port is enabled only for refills, so these figures are upper bounds. They
depend on the workload, which is the bench's workload of release 1.0.

**Area budget.** The revision's goal is a ``cell_area_um2`` of at most
13,900 um\ :sup:`2` of standard cells. Release 1.0 has 14,288.7
um\ :sup:`2` in the frozen block and 14,362.4 um\ :sup:`2` with the late
change, whose RTL the revision carries. The frozen block's hold cells,
counted in the table below, take 970 um\ :sup:`2`, about 0.069
um\ :sup:`2` each. The goal needs at least about 460 um\ :sup:`2` less than
the late change, which is about 6,700 fewer hold cells at that size. The
revision aims at 4,000 hold cells or fewer.

The table gives the hold cells of the frozen block's layout by the class of
path that they delay, from the project's own count
(``scripts/count_hold_cells.tcl``, run by ``make hold-classes``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Class
     - Hold cells
     - End of the delayed path
   * - Scan link
     - 9,126
     - Scan input of a scan flip-flop, or data input of a lockup latch.
   * - Port
     - 2,545
     - Path from an input port or to an output port.
   * - SRAM input
     - 1,653
     - Input pin of an SRAM.
   * - Register pair
     - 703
     - Any other data pin of a register or clock gate.
   * - Clock crossing
     - 46
     - Launch and capture on different clocks.
   * - Total
     - 14,073
     -

Of these hold cells, 215 delay paths of more than one class. Each of them is
counted once, in the first of its classes in the order SRAM input, port,
clock crossing, scan link, register pair.

**Causes of the hold cells.** The scan chains of release 1.0 are stitched by
location after global placement (section 8), before the clock tree, so a
chain links flip-flops on different clock leaves and the hold repair makes
up the skew between those leaves. The revision stitches the chains again
after the tree, in clock-leaf order. The flip-flops of each leaf follow one
another, and the leaves follow release 1.0's band order, east along the
lower half of a band and back west along the upper half. Only the links
between leaves then see the tree's skew. The chain lengths stay within the
10% spread of section 8, a lockup latch stands where a chain changes clock,
and the second stage of a synchronizer follows right behind its first
stage. The hold cells on SRAM inputs are addressed by the SRAM clock gates
below. The hold repair of every stage after the tree pads only the ends
that miss its margin, where release 1.0's repair also padded ends that
met it narrowly. The revision's measured figures are given in its run
record.

**SRAM clock gates.** Each SRAM port has its own clock gate in
``isu_sram_64x64``, an ``isu_clock_gate`` whose parameter ``DRIVE`` selects
the cell. The SRAM gates set ``DRIVE`` to 5, the cell
``ICGx5_ASAP7_75t_L``, and every other gate keeps the default of 2, the cell
``ICGx2_ASAP7_75t_L``. From the Liberty view at TT, the x5 cell's output
transition into 23 fF is about 40 ps and the x2 cell's about 88 ps. The x5
cell therefore stays within the 60 ps clock slew limit with the SRAM pin's
25 fF and a short wire. The table gives the enable of each gate.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 21 21

   * - Gate
     - Clock pin
     - Wrapper input
     - Tag SRAM
     - Payload SRAM
   * - ``u_read_clock_gate``
     - ``rclk``
     - ``read_enable``
     - ``selected_refill``
     - ``selected``
   * - ``u_write_clock_gate``
     - ``wclk``
     - ``write_enable``
     - ``write_valid``
     - ``write_valid``

The test enable of each gate is ``scan_en``, so scan shift clocks every SRAM
as before. The wrapper keeps its stated behaviour, and read data hold from
the read clock edge that samples the address until the next enabled read.

Each gate is placed at the legal site nearest its SRAM clock pin and then
legalized, so that its output wire is short and its input joins the lane
tree there. The revision's clock-tree step (``lp/flow/cts.tcl``, with the
procedures of ``lp/flow/sram_clock_gates.tcl``) checks before and after the
tree that each of the 32 SRAM clock pins is driven through its own gate and
that nothing else hangs on that gate. It stops with an error otherwise.

The clock input of each SRAM gate is a sink of the lane's gated tree, which
the tree builder balances with every other register of the core clock,
steering's W registers (``u_steer.g_write``) among them. These launch the
SRAM write data, address and enable. The rule is a hold slack at FF into
the SRAM write pins of at least +2.6 ps, the figure of release 1.0.

**Synthesis and placement.** The revision's netlist is synthesized at high
effort, and synthesis may drop registers that are constant from reset and
join registers that are equal. At ``STRANDS`` = 2 the top bit of every
two-bit strand number is such a constant, as are bit 0 of both AXI4-Lite
responses and the read-data bits that no register drives. The standard-cell
area at synthesis is then 3.4% below release 1.0's settings, which brings
the placed cells under the 60% region ceiling, and the starting utilization
of release 1.0's outline falls to about 48%. Port buffers are BUFx2. Global
placement aims at 57% density, and partial blockages hold the lane logic,
the north-west and north-east regions and the south band, which the placer
fills past its target, under the ceiling.

**What stays equal.** For the core the revision is equal to release 1.0 in
its outline (die 248.400 x 124.200 um), pins, pin order, macro places and
orientation, port budgets (section 10), clocks and modes (sections 6 and 8),
and ``STRANDS``. The ``[frozen]`` table of the revision's sign-off
configuration holds its ports, pins, pin order and outline against the late
change's layout.
