=============================
Helvellyn-ISU interface
=============================

Helvellyn-ISU is the clustered in-order issue unit of the server core. It takes
up to four decoded micro-ops a cycle from rename over a credit link, places
each one in an in-order strand of one of eight lanes, and issues at most one
micro-op per lane per cycle to that lane's execution unit. Lanes 0 to 3 form
cluster 0 and lanes 4 to 7 cluster 1. Results of one cluster are forwarded to
consumers in the other cluster through inter-cluster queues. An AXI4-Lite slave
holds the lane-enable mask.

This document gives what is seen at the ports and registers. The rules are
numbered so that a testbench can name them. The design behind them is given in
the Helvellyn-ISU specification.


1. Conventions
==============

The unit has two clocks, both created from one source by the core's clock
controller.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - Core clock. Every port except ``s_axi_*`` is timed on it.
   * - ``axi_clk``
     - 2.5 ns
     - AXI4-Lite clock, ``clk`` divided by two with rising edges aligned.
       Paths between the two clocks are single-cycle paths at the core period.

Cycles are counted in ``clk`` periods. Cycle n is the period that ends at
rising edge n+1. A port value "in cycle n" is the value sampled at the end of
cycle n. A micro-op "on ``iss_*`` in cycle i" in lane l means that
``iss_valid[l]`` is 1 in cycle i and ``iss_uop`` of lane l carries it. AXI4-Lite
transfers are counted in ``axi_clk`` cycles, and a handshake completes at the
``axi_clk`` edge at which valid and ready are both 1.

Bit vectors of lanes and slots are packed with lane 0 or slot 0 in the low
bits. For lane (or slot) l the fields are ``iss_uop[128l+127:128l]``,
``res_tag[8l+7:8l]``, ``res_data[64l+63:64l]``, ``wake_tag[8l+7:8l]``,
``fwd_tag[8l+7:8l]``, ``fwd_data[64l+63:64l]`` and ``fwd_mask[4l+3:4l]``.
Dispatch slot k is ``disp_uop[128k+127:128k]``.


2. Ports
========

The clock, reset and scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns.
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 2.5 ns, rising edges aligned with ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, asynchronous at the port.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI4-Lite-domain reset, active low, asynchronous at the port.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation. When 1, every clock
       gate is open and the scan chains shift.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, one per chain.

The dispatch ports connect to rename.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``disp_valid``
     - in
     - 4
     - Micro-op valid per dispatch slot. Contiguous from bit 0. Slot 0 is the
       oldest.
   * - ``disp_uop``
     - in
     - 512
     - Four micro-ops of 128 bits (section 3).
   * - ``cred_return``
     - out
     - 3
     - Credits returned in this cycle, 0 to 4.

The issue, result and wake-up ports connect to the eight execution units, one
per lane.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``iss_valid``
     - out
     - 8
     - A micro-op is issued on lane l.
   * - ``iss_uop``
     - out
     - 1024
     - The issued micro-op of each lane, all 128 bits as received.
   * - ``res_valid``
     - in
     - 8
     - The execution unit of lane l returns a result.
   * - ``res_tag``
     - in
     - 64
     - Destination tag of the result.
   * - ``res_data``
     - in
     - 512
     - Result value, 64 bits per lane.
   * - ``wake_valid``
     - in
     - 8
     - Early wake-up of a multi-cycle micro-op on lane l.
   * - ``wake_tag``
     - in
     - 64
     - Destination tag of the multi-cycle micro-op whose result follows.

The forwarding ports carry results of one cluster to consumer lanes of the
other cluster. Slot s carries the results of lane s.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``fwd_tag``
     - out
     - 64
     - Tag of the forwarded result of slot s.
   * - ``fwd_data``
     - out
     - 512
     - Value of the forwarded result of slot s.
   * - ``fwd_mask``
     - out
     - 32
     - Consumer lanes of slot s in the other cluster. Bit k of slot s names
       lane 4+k for slots 0 to 3 and lane k for slots 4 to 7. All zero when
       slot s forwards nothing, and tag and data are then undefined.

The flush port connects to the ROB.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``flush``
     - in
     - 1
     - ROB flush, one cycle high per flush (section 11).

The AXI4-Lite slave has the standard signal names, 12 address bits and 32 data
bits. It has no protection or cache signals. Every output comes from
registers, and no AXI4-Lite input reaches an AXI4-Lite output without a
register between them.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write address. Bits 1:0 are ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte strobes. Only bit 0 has an effect (section 13).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - 2'b00 OKAY or 2'b10 SLVERR.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - Read address. Bits 1:0 are ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - 2'b00 OKAY or 2'b10 SLVERR.


3. Micro-op format
==================

Every micro-op has 128 bits, laid out as in the table below. The unit passes
all 128 bits through unchanged, so ``iss_uop`` carries exactly the bits
received on ``disp_uop``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - destination tag
     - Physical register written, 0 to 159.
   * - 15:8
     - source 1 tag
     - Physical register read, 0 to 159.
   * - 23:16
     - source 2 tag
     - Physical register read, 0 to 159.
   * - 24
     - destination valid
     - The micro-op writes its destination and returns one result.
   * - 25
     - source 1 valid
     - Source 1 is read. A source with valid 0 counts as ready.
   * - 26
     - source 2 valid
     - Source 2 is read.
   * - 27
     - multi-cycle
     - The result comes four or more cycles after issue, and consumers are
       woken only through ``wake_*``.
   * - 35:28
     - ROB index
     - Sequence number modulo 256. A is older than B when (A - B) mod 256
       is 128 or more. Micro-ops received since the last flush or core reset
       and not yet on ``iss_*`` are less than 128 apart. After a flush or
       core reset the index may start at any value.
   * - 63:36
     - control, low part
     - Passed through.
   * - 95:64
     - control, high part
     - Passed through.
   * - 127:96
     - immediate
     - Passed through.

Tags 160 to 255 never occur. Rename gives a tag to a new producer only after
the tag's result has returned and every micro-op that reads its old value has
been on ``iss_*``. A tag whose producer was flushed or cleared by a core reset
may be given again at once (P7).

Bits 63:0 form the tag half and bits 127:64 the payload half, which are kept
in separate SRAMs inside the unit.


4. Pipeline
===========

A ready micro-op on ``disp_*`` in cycle 0, entering an empty buffer and an
empty strand with no contention, passes the stages below and is on ``iss_*``
in cycle 6.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - D
     - ``disp_*`` sampled into the dispatch input register.
   * - 1
     - S1
     - Steering reads the input register directly (the buffer is empty),
       looks up the last producers of its sources and compares them with the
       group ahead.
   * - 2
     - S2
     - Strand choice and lane-conflict hold. The lane write registers are
       loaded at the end of the cycle.
   * - 3
     - W
     - Wire to the lane. The micro-op is written into its strand at the end
       of the cycle.
   * - 4
     - X
     - Wake-up and select. The lane selects its oldest ready strand head.
   * - 5
     - R
     - Payload SRAM read of the selected entry. The issue register is loaded
       at the end of the cycle.
   * - 6
     - I
     - ``iss_valid`` and ``iss_uop`` driven from the issue register.

A micro-op selected in cycle X is on ``iss_*`` in cycle X+2. The rules of
section 7 are stated at the ports, in ``iss_*`` cycles.


5. Dispatch and credits
=======================

Rename holds one credit for each free place in the unit's dispatch buffer. The
credit link follows these rules.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - D1
     - The unit has ``CREDITS`` = 24 credits. Rename sends a micro-op only while
       it holds a credit, one credit per micro-op.
   * - D2
     - ``disp_valid`` is contiguous from bit 0, and slot 0 is the oldest
       micro-op of the group.
   * - D3
     - Micro-ops leave the buffer for steering in arrival order, and in slot
       order within a cycle.
   * - D4
     - ``cred_return`` in cycle c+1 is the number of micro-ops that left the
       buffer for steering in cycle c, 0 to 4. Without a stall, a micro-op on
       ``disp_*`` in cycle t leaves in cycle t+1 and its credit is returned in
       cycle t+2.
   * - D5
     - A credit returned in cycle c can be used for a micro-op on ``disp_*`` in
       cycle c+1 at the earliest. When rename has micro-ops to send, it uses
       the credit no later than cycle c+4.
   * - D6
     - After the core reset, the unit returns its 24 credits at start-up
       (rule R4). Rename holds no credit before them.
   * - D7
     - A flush in cycle f restores both ends to full credit from cycle f+1
       (section 11).
   * - D8
     - A micro-op sent without a credit, or a ``disp_valid`` that is not
       contiguous, is a protocol error, and the unit's behaviour is then not
       defined.

With the round trip of D4 and D5 a credit is away from rename for at most six
cycles, so 24 credits keep four micro-ops a cycle flowing without a stall.
When steering cannot place micro-ops, they stay in the buffer and their
credits are not returned until they leave it.


6. Placement
============

Steering places each micro-op in a strand of one lane. Placement is not seen
at the ports, except through the lane on which the micro-op is issued. The
testbench accepts any lane that these rules allow.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - P1
     - Micro-ops are placed in program order. Within a strand they are issued
       in placement order.
   * - P2
     - A micro-op's producer is the youngest older micro-op received since
       the last flush or core reset that writes the tag of its source 1, or,
       when source 1 is not read or has no such micro-op, that of source 2,
       whether it has issued or returned its result or not. A micro-op is
       placed behind its producer when that producer was the last micro-op
       placed into its strand (no consumer placed behind it yet), the strand
       is not full, and its lane is enabled and not yet written in this
       cycle. This holds also when the producer has already issued and its
       strand is empty.
   * - P3
     - Otherwise the micro-op goes into the lowest-numbered empty strand of
       an open lane: enabled, not yet written in this cycle, and not the lane
       of the producer of another micro-op of the same group (the oldest
       micro-op of the group may still take such a lane). When it has a
       producer, a lane of the producer's cluster is preferred.
       Lanes are taken round robin within that preference.
   * - P4
     - At most one micro-op is written into a lane per cycle. The group is
       placed up to the first micro-op that cannot be placed, and the rest are
       retried in the next cycle against the updated state.
   * - P5
     - A strand holds at most 16 micro-ops. A full strand takes no more.
   * - P6
     - A micro-op is never placed in a lane that is disabled in the core's copy
       of ``LANE_EN`` (section 14).
   * - P7
     - A micro-op whose destination tag is squashed (section 11) is placed in
       cycle r+1 at the earliest, where r is the cycle in which that tag's
       late result is on ``res_*``, so it is on ``iss_*`` in r+5 at the
       earliest. Micro-ops behind it in program order wait with it.
   * - P8
     - When no micro-op can be placed, the buffer keeps its micro-ops and
       ``cred_return`` stays 0. Dispatch goes on as soon as a strand is free.


7. Issue timing
===============

Each lane selects at most one micro-op per cycle, the oldest ready strand head
by ROB index. A source is ready when its producer's tag has been seen by the
lane under these rules. In the rules, P is the producer and C the consumer, i
is the cycle in which P is on ``iss_*``, and w is the cycle in which the wake-up
of a multi-cycle P is on ``wake_*``. "Waiting" means that C is a strand head,
the entry behind a head, arriving at W or being refilled into the entry behind
the head.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - T1
     - A ready micro-op whose destination no other micro-op waits on, entering
       an empty strand with no other head of its lane contending, is on
       ``iss_*`` within 8 cycles of its ``disp_*`` cycle, and in exactly 6 when
       the buffer is empty and steering does not stall.
   * - T2
     - When P is single-cycle and C is in the same cluster, C is on ``iss_*``
       in cycle i+1 at the earliest. It is exactly i+1 when C is waiting in cycle i-2 (the
       cycle in which P is selected) and is otherwise ready and uncontended.
   * - T3
     - When P is single-cycle and C is in the other cluster, C is on
       ``iss_*`` in cycle i+2 at the earliest. It is exactly i+2 when, in cycle i-1, C is at W, is being
       refilled, or is a head that gets its lane's lookup (rule H1), and is
       otherwise ready and uncontended.
   * - T4
     - When P is multi-cycle and C is in the same cluster, C is on ``iss_*``
       in cycle w+4 at the earliest. It is exactly w+4 when C is waiting in cycle w+1 and is
       otherwise ready and uncontended.
   * - T5
     - When P is multi-cycle and C is in the other cluster, C is on
       ``iss_*`` in cycle w+5 at the earliest. It is exactly w+5 when, in cycle w+2, C is at W, is being
       refilled, or is a head that gets its lane's lookup, and is otherwise
       ready and uncontended.
   * - T6
     - A multi-cycle micro-op never wakes a consumer by being issued. Without
       a ``wake_*`` for its tag its consumers are never issued.
   * - T7
     - Among ready heads of one lane, the one with the oldest ROB index is
       selected. The others wait.
   * - T8
     - When ``wake_valid[l]`` is 1 in cycle w, no single-cycle micro-op is on
       ``iss_*`` of lane l in cycle w+3. A multi-cycle micro-op may be. This
       holds also for a wake-up that is dropped because its tag is squashed.
   * - T9
     - Every micro-op received and not flushed is on ``iss_*`` exactly once.

The table below shows the earliest issue cycles of rules T2 to T5 for a
producer issued in cycle 10 (single-cycle) or woken in cycle 10 (multi-cycle).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Producer
     - P on ``iss_*``
     - Result on ``res_*``
     - C, same cluster
     - C, other cluster
   * - single-cycle
     - 10
     - 11
     - 11
     - 12
   * - multi-cycle, ``wake_*`` in 10
     - 10 or earlier
     - 14
     - 14
     - 15


8. Execution units' contract
============================

The unit relies on the execution units for the timing of results. Each lane's
execution unit must follow these rules.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - E1
     - A micro-op with destination valid returns exactly one result, on
       ``res_*`` of the lane it was issued on, with ``res_tag`` equal to its
       destination. A micro-op without a destination returns no result and
       no wake-up.
   * - E2
     - A single-cycle micro-op on ``iss_*`` in cycle i puts its result on
       ``res_*`` in cycle i+1.
   * - E3
     - A multi-cycle micro-op on ``iss_*`` in cycle i puts its result on
       ``res_*`` in a cycle r of i+4 or later.
   * - E4
     - For that result, the execution unit puts the tag on ``wake_*`` of the
       same lane in exactly cycle r-4 (the wake-up lead is four cycles).
   * - E5
     - At most one wake-up per lane per cycle, and never two multi-cycle
       results on one lane in one cycle. The unit's rule T8 keeps single-cycle
       results off the cycle of a multi-cycle result.
   * - E6
     - Micro-ops of a flushed window still return their results and wake-ups
       by E1 to E5. The unit drops them (section 11).
   * - E7
     - A consumer in the same cluster issued in cycle r or r+1 takes the
       operand from the execution units' own bypass, outside this block.
   * - E8
     - A consumer in the other cluster issued in cycle r+1 takes the operand
       from ``fwd_*`` in cycle r+1 (section 9).
   * - E9
     - A consumer issued in cycle r+2 or later reads the register file, which
       the core writes with the result of cycle r in time for it.
   * - E10
     - The execution units are reset with the core domain. No result or
       wake-up of a micro-op issued before a core reset arrives after it.

Rule T8 is the result-port reservation. A lane that broadcasts a registered
wake-up in cycle w+1 selects no single-cycle micro-op in that cycle, because
such a micro-op would be issued in w+3 and return its result in w+4, the cycle
of the multi-cycle result.


9. Forwarded operands
=====================

Each result on ``res_*`` is registered once in the inter-cluster queue and
leaves on the forwarding slot of its lane one cycle later. The mask names the
consumer lanes in the other cluster.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - F1
     - A result on ``res_*[L]`` in cycle r whose tag T is not squashed is on
       slot L in cycle r+1, with ``fwd_tag`` = T, ``fwd_data`` equal to
       ``res_data`` and ``fwd_mask`` equal to the consumer mask of T as it
       stands at the end of cycle r-2. The queue reads the mask in cycle r-1
       for the result that the lane owes in cycle r (a single-cycle micro-op
       on ``iss_*`` in r-1, or a multi-cycle one whose wake-up came in r-4),
       because a 160-entry read does not fit after the result's arrival.
   * - F2
     - Slot L has ``fwd_mask`` = 0 in cycle r+1 when ``res_valid[L]`` is 0 in
       cycle r, when T is squashed in cycle r-1, when r is the cycle after the
       squash copy (f+3, every result then being squashed), or when no
       consumer lane is recorded for T.
   * - F3
     - The bit of lane K is set in the mask of T when a consumer of T, placed
       after the current producer of T, is placed in lane K of the other
       cluster. The consumer's W cycle (its ``disp_*`` cycle + 3 without a
       stall) must be r-2 or earlier for the bit to reach the result of cycle
       r.
   * - F4
     - Every consumer in the other cluster that is on ``iss_*`` in cycle r+1
       has its lane's bit set in slot L in cycle r+1.
   * - F5
     - Every set bit belongs to a consumer of that incarnation of T that is,
       or was, in that lane. A consumer placed too late for the mask issues
       in cycle r+2 or later and reads the register file.
   * - F6
     - The placement of a producer with destination T clears the mask of T in
       both queues at the end of its W cycle.
   * - F7
     - A consumer whose producer is in its own cluster sets no mask bit.


10. Pass bound of a head waiting on a remote tag
================================================

A head learns of a tag from the other cluster only through its lane's lookup.
This gives a documented starvation in the design as frozen (rules H1 to H3),
which the late change bounds (rules H4 to H9). The cycles of the pass count,
the block and the lookups are given in the Helvellyn-ISU specification,
section 11, "Special cases".

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - H1
     - Each lane has one scoreboard lookup per cycle. It goes to the refill
       of a strand when one is due, otherwise to the oldest head of the lane
       that has a source not yet known to be ready. With the change this
       holds outside a block (rule H7).
   * - H2
     - A refill is due in the cycle after the lane selects from a strand that
       still holds an entry beyond its head and the entry behind it (an entry
       being written counts).
   * - H3
     - In the design as frozen, a head waiting only on a tag from the other
       cluster is passed (a younger head of its lane issues) for as long as
       the lane issues from other strands with refills every cycle. It can
       wait without end.
   * - H4
     - A head is passed in a cycle in which it has a source not yet known to
       be ready and a younger micro-op of its lane is selected. With the
       change, passes are counted from the cycle in which the micro-op
       becomes a head, whatever source it waits on.
   * - H5
     - With the change, a head is passed at most 16 times (the bound). At the
       ports: for a micro-op that is a head two cycles before the cycle in
       which it could first issue by rule T3 or T5, at most that many younger
       micro-ops of its lane are on ``iss_*`` from that cycle until the cycle
       in which it issues. A younger multi-cycle micro-op selected after the
       head's sources are known to be ready, in a cycle in which rule T8 keeps
       the head, a single-cycle micro-op, from being selected, is not a pass.
   * - H6
     - After the pass that reaches the bound, no younger micro-op of the
       head's lane is selected until the head is (the block). Older heads of
       the lane still are. Of two heads of one lane at the bound, the older
       holds the block. In rules T1 to T5, a micro-op younger than a head at
       the bound of its lane is contended.
   * - H7
     - During a block a due refill still takes the lookup. The other lookups
       alternate between the head at the bound and the oldest head that has a
       source not yet known to be ready, the head at the bound first. They
       all go to the head at the bound when no older head waits.
   * - H8
     - A head at the bound whose operand comes late stalls the younger
       micro-ops of its lane until it issues, and the lane issues only heads
       older than it meanwhile. Steering goes on placing micro-ops into the
       lane until its strands are full (P2, P5), credits are returned as
       micro-ops leave the buffer (D4), and when none can be placed
       ``cred_return`` stays 0 (P8) until the head issues.
   * - H9
     - A flush clears the pass counts and the block at the end of cycle f+2,
       with the strands. A lane disable does not: a disabled lane issues what
       it holds, its block included (LE3). The core reset clears them (R6).
       Rules T8 and T9 hold unchanged.
   * - H10
     - At ``STRANDS`` = 2 the head at the bound is the oldest head of its lane
       and takes every lookup that no refill takes. It issues 5 cycles after
       the later of its operand's wake-up and the pass that reached the
       bound, one cycle more for each cycle that rule T8 reserves. Steering
       places micro-ops into the empty strands of a blocked lane as into any
       other lane's, and they wait for the head.

A test of this case starves on the design as frozen and passes after the
change. It checks rule H5 at the ports.


11. Flush
=========

``flush`` is high for one cycle f. Everything received on ``disp_*`` up to cycle
f is discarded and everything from cycle f+1 is kept. The table gives the
cycles at the ports.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - At the ports
   * - f
     - ``disp_*`` of this cycle is discarded. The dispatch input register, the
       buffer and the credit register are cleared at the end of the cycle.
   * - f+1
     - ``cred_return`` = 0. Rename counts 24 credits and may send. ``iss_*``
       may carry a micro-op of the flushed window.
   * - f+2
     - ``cred_return`` = 0. ``iss_*`` may carry a micro-op of the flushed
       window. At the end of the cycle every strand, queue and mask table is
       cleared and the squashed tags are set (rule L3).
   * - f+3
     - ``iss_valid`` = 0 and ``fwd_mask`` = 0. Both stay 0 until micro-ops
       received from f+1 on are issued and their results forwarded.
       ``cred_return`` counts the micro-ops received in f+1 that left for
       steering in f+2.
   * - f+7
     - The earliest cycle in which a micro-op received in f+1 is on ``iss_*``.

The following rules hold for the tags in flight.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - L1
     - ``iss_valid`` is 0 from cycle f+3 until micro-ops received from f+1 on
       are issued. No micro-op received up to f is issued after f+2.
   * - L2
     - A tag is in flight from the cycle in which a micro-op with that
       destination is on ``iss_*`` until its result is on ``res_*``.
   * - L3
     - A tag in flight at the end of cycle f+2 is squashed from cycle f+3
       until its result arrives. This counts micro-ops issued in f+1 and
       f+2, and tags squashed by an earlier flush whose results are still
       out, but not tags whose result is on ``res_*`` in cycle f+2.
   * - L4
     - A result in cycle f+3 or later with a squashed tag is not forwarded,
       and it ends the tag's squashed state.
   * - L5
     - A wake-up in cycle f+3 or later with a squashed tag wakes no consumer.
       Rule T8 still holds for it.
   * - L6
     - Results on ``res_*`` in cycle f+1 may be forwarded in f+2 with the masks
       of the flushed window. Results in f+2 are not forwarded.
   * - L7
     - Wake-ups in cycles f+1 and f+2 have no effect that is seen at the
       ports.
   * - L8
     - A micro-op received from f+1 on whose destination is squashed waits in
       steering (rule P7).
   * - L9
     - After a flush every source not produced by a micro-op received from
       f+1 on counts as ready.
   * - L10
     - A flush in any cycle, the cycle after another flush included, follows
       these rules on its own.


12. Resets
==========

Each reset port goes through a two-flop synchronizer in its own clock domain.
Inside, every flip-flop is reset synchronously. The clock of a domain must run
while its reset is low, and each reset must be held low for at least four
cycles of its clock. In the rules, R0 is the first ``clk`` cycle after the core
reset and A0 the first ``axi_clk`` cycle after the AXI4-Lite reset.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - R1
     - When ``rst_n`` goes low in cycle p, the internal core reset is high from
       cycle p+2, and ``iss_valid``, ``fwd_mask`` and ``cred_return`` are 0 from
       cycle p+3.
   * - R2
     - While the core reset is high, ``disp_valid``, ``flush``, ``res_*`` and
       ``wake_*`` are ignored, and ``iss_valid``, ``fwd_mask`` and ``cred_return``
       stay 0.
   * - R3
     - When ``rst_n`` goes high in cycle q, the internal core reset is low
       from cycle q+2, which is cycle R0.
   * - R4
     - ``cred_return`` is 0 in cycles R0 to R0+15 and 4 in cycles R0+16 to
       R0+21 (start-up credits, ``CREDIT_DELAY`` = 16 in the package). The
       credit of a micro-op that leaves the buffer in that window is returned
       after it, at most 4 a cycle, in the order the credits fell due.
   * - R5
     - The first micro-op can be on ``disp_*`` in cycle R0+17. Sent then, into
       an empty strand, it is on ``iss_*`` in cycle R0+23.
   * - R6
     - A core reset alone clears every strand, the buffer, the tables, the
       queues, the credits and the tags in flight. The AXI4-Lite slave keeps
       working, ``LANE_EN`` keeps its value and ``STATUS.CORE_RESET`` reads 1.
   * - R7
     - During the core reset the core's copy of the lane-enable mask is
       8'hFF. It takes ``LANE_EN`` at the first ``clk`` edge after R0 begins.
   * - R8
     - Rename and the execution units must be out of reset by cycle R0+16,
       and rename must not flush before cycle R0+22.
   * - R9
     - When ``axi_rst_n`` goes low in ``axi_clk`` cycle p, the internal AXI4-Lite
       reset is high from p+2. ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 in every
       cycle in which the internal reset is high, so no handshake completes
       while the slave is in reset.
   * - R10
     - The AXI4-Lite reset sets ``LANE_EN`` to 8'hFF. The core takes this as an
       ordinary lane-enable change (section 14). A transfer under way when the
       reset begins is abandoned without a response.
   * - R11
     - In cycle A0 the three ready outputs are still 0. They are 1 from cycle
       A0+1, so a request presented in A0 completes its handshake at the end of
       A0+1.
   * - R12
     - An AXI4-Lite reset alone leaves the core running. Issue, dispatch and
       credits go on.

The two resets may come in any order and overlap. Each then acts as above.


13. AXI4-Lite registers
=======================

The registers are listed below. Address bits 1:0 are ignored, so each register
answers at four byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``LANE_EN``
     - RW
     - 0x000000FF
     - [7:0] lane enable, bit l for lane l. [31:8] read as 0 and are not
       written.
   * - 0x004
     - ``STATUS``
     - RO
     - none
     - [0] ``CORE_RESET``, the core domain is in reset. [15:8] ``DRAINED``, bit l
       for lane l disabled and empty. Other bits read 0.
   * - 0x008
     - ``ID``
     - RO
     - 0x49535501
     - Block identifier.

The write and read channels follow these rules.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - A1
     - Out of reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
       are 1 while their channel is idle. The slave takes one write and one
       read at a time.
   * - A2
     - The write address and the write data are taken in separate handshakes,
       in either order or at the same edge. After its handshake each ready
       output is 0 until the write response completes.
   * - A3
     - The write is performed at the ``axi_clk`` edge of the later of the two
       handshakes. At that edge ``LANE_EN`` takes its new value and
       ``s_axi_bvalid`` rises with ``s_axi_bresp``.
   * - A4
     - ``s_axi_bvalid`` stays 1 until ``s_axi_bready`` is 1. At the edge of the
       response handshake ``s_axi_awready`` and ``s_axi_wready`` rise again.
   * - A5
     - The read is performed at the ``axi_clk`` edge of the address handshake.
       At that edge ``s_axi_rvalid`` rises, and ``s_axi_rdata`` and
       ``s_axi_rresp`` take the register as it was before that edge.
   * - A6
     - ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` hold until
       ``s_axi_rready`` is 1. At the edge of the read handshake
       ``s_axi_arready`` rises again.
   * - A7
     - A write to ``LANE_EN`` with ``s_axi_wstrb[0]`` = 1 and
       ``s_axi_wdata[7:0]`` not 0 sets bits 7:0 and returns OKAY.
   * - A8
     - A write to ``LANE_EN`` with ``s_axi_wstrb[0]`` = 1 and
       ``s_axi_wdata[7:0]`` = 0 is refused. It returns SLVERR and the mask is
       unchanged.
   * - A9
     - A write to ``LANE_EN`` with ``s_axi_wstrb[0]`` = 0 changes nothing and
       returns OKAY, whatever the data.
   * - A10
     - A write to ``STATUS``, ``ID`` or an unmapped address (0x00C to 0xFFF)
       changes nothing and returns SLVERR.
   * - A11
     - A read of ``LANE_EN``, ``STATUS`` or ``ID`` returns OKAY. A read of an
       unmapped address returns 0 with SLVERR.
   * - A12
     - ``STATUS.CORE_RESET`` is the core reset as it stands before the edge that
       loads the read data. ``STATUS.DRAINED`` is as given in rule LE4.

With ``s_axi_rready`` held at 1, a read has its address handshake and its
data loaded at edge a and its read handshake at a+1, so the next read address
is taken at a+2 at the earliest. Writes follow the same pattern from the later
of their two handshakes.


14. Lane enable
===============

``LANE_EN`` is the mask that firmware uses to scale the core down. The core
keeps its own copy, taken from ``LANE_EN`` at every ``clk`` edge. In the rules,
b is the first ``clk`` cycle in which ``s_axi_bvalid`` is 1 after a write to
``LANE_EN``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Behaviour
   * - LE1
     - The core's copy takes the new mask at the end of cycle b and uses it
       from cycle b+1.
   * - LE2
     - A micro-op on ``disp_*`` in cycle b+2 or later is never placed in a lane
       that the write disabled. A micro-op received earlier may go into it or
       not, and the order is free.
   * - LE3
     - Micro-ops already in a lane when it is disabled are still issued, and
       their results are forwarded as usual. Nothing is moved to another lane.
   * - LE4
     - ``DRAINED[l]`` in cycle t+1 is 1 when, in cycle t, lane l is disabled in
       the core's copy and holds no micro-op at W, in a strand, or selected
       and not yet off ``iss_*``. A lane whose last micro-op is on ``iss_*`` in
       cycle i shows ``DRAINED`` = 1 from cycle i+2.
   * - LE5
     - Enabling a lane takes effect in the same way. ``DRAINED[l]`` is 0 from
       cycle b+2, and the lane may receive micro-ops whose S2 is in cycle b+1
       or later.
   * - LE6
     - Every micro-op needs some enabled lane. Because a write of 0 is refused,
       at least one lane is always enabled.


15. Where requests meet
=======================

The table gives the outcome wherever two requests meet on one address or
resource in one cycle, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two micro-ops of one group for one lane
     - The older is written. The younger and all after it wait for the next
       cycle (P4). A consumer held this way goes behind its producer in the
       next cycle, since the producer is then the last entry of its strand.
   * - Two ready heads in one lane
     - The older by ROB index is selected (T7). The younger waits.
   * - Ready head younger than a head at the bound
     - It waits until the head at the bound is selected. Older heads are
       still selected (H6).
   * - Refill and a head at the bound on the one lookup
     - The refill takes it. The head at the bound takes the next lookup that
       no refill takes (H7).
   * - Append and refill of one tag-SRAM word
     - When a strand's refill reads the word that is being written at the same
       edge, the refill takes the data being written. Every micro-op is issued
       once and in strand order (T9).
   * - Append into a strand that is issuing its last entries
     - An entry being written counts as present when deciding whether a
       refill is due, so the new entry follows without a gap.
   * - Consumer placement (mask write) and result on one tag
     - The result of cycle r reads the mask as it stands at the end of cycle
       r-2. A consumer whose W cycle is r-1 or later is not in that mask and
       issues in r+2 or later, so it reads the register file (F3, F5).
   * - Mask set and mask clear of one tag at one edge
     - The set wins. The consumer belongs to the new producer of the tag.
   * - Flush and dispatch
     - ``disp_*`` in cycle f is discarded, in f+1 kept (section 11).
   * - Flush and credits
     - ``cred_return`` is 0 in f+1 and f+2. Credits for micro-ops that left
       the buffer in f are never returned, and both ends count 24 from f+1.
   * - Flush and steering in one cycle
     - Placements made in f+1 are cleared at the end of f+1. The flush wins
       over every table and count update of that edge.
   * - Flush and issue
     - Micro-ops on ``iss_*`` in f+1 and f+2 belong to the flushed window and
       their tags are squashed (L3).
   * - Lane-enable change and steering
     - Placement in cycle b+1 and later uses the new mask (LE1). A micro-op
       that would go behind its producer in a lane just disabled goes to an
       empty strand of an enabled lane instead (P2, P3).
   * - AXI4-Lite read and write of ``LANE_EN`` at one edge
     - A read whose data is loaded at the edge that performs the write
       returns the value before the write. A read loaded later returns the
       new value.
   * - AW and W order
     - Free. Either may come first, or both together (A2).
   * - Second write before the response
     - Not taken. The ready outputs stay 0 until the response completes (A4).
   * - Write of 0 to ``LANE_EN``
     - SLVERR, mask unchanged (A8).
   * - Unmapped address
     - A write returns SLVERR and changes nothing. A read returns 0 with
       SLVERR (A10, A11).
   * - Core reset alone
     - R1 to R8. The first cycle after it is R0, and the first dispatch is
       possible in R0+17.
   * - AXI4-Lite reset alone
     - R9 to R12. A request in A0 completes its handshake at the end of
       A0+1.
   * - Result and squashed-tag copy in cycle f+2
     - The result wins. The tag is not squashed, and the result is not
       forwarded (L3, L6).
   * - Result of a squashed tag and a new issue of that tag
     - Cannot meet. The new producer waits in steering until the result has
       arrived (P7).
   * - Scoreboard set (tag seen) and clear (new producer at W) of one tag
     - Cannot meet in legal traffic, because rename gives a tag to a new
       producer only after the tag's result has returned and every micro-op
       that reads its old value has been on ``iss_*`` (section 3), and the tag
       is seen before its result. If they did meet, the clear would win.
   * - Micro-op at W reading a tag cleared or set at the same edge
     - It sees both writes of that edge. A consumer at W in the same cycle as
       its producer sees the source as not ready.
   * - In-flight set (issue) and clear (result) of one tag
     - Cannot meet in legal traffic. If they did meet, the set would win.
   * - Strand count increment (placement) and decrement (issue report)
     - Both apply at the same edge.
   * - Wake-up and single-cycle select on one lane
     - The wake-up takes the lane's result cycle. No single-cycle micro-op
       is selected in the cycle the registered wake-up is broadcast (T8).
   * - Two results on one lane in one cycle
     - Not allowed by the execution units' contract (E5).
