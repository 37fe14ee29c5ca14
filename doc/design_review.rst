===============================
Helvellyn-ISU design review
===============================

The plan was reviewed before any design work by working concrete cases
through it. DR-1 to DR-10 come from the review of the plan and DR-11 to DR-13
from a second review of the plan. Each finding below was fixed in the plan or
the design, and none eases a requirement. The table gives each failing case,
its severity, the fix and the bench run (``+test=NAME``) or flow run that
shows it, with its result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Result
   * - DR-1
     - A group holds a consumer for its producer's lane. Two writes to one
       lane hold the whole group, and the same choice recurs every cycle. With
       only lane 0 enabled no group of two or more is ever placed.
     - High
     - Place in program order up to the first micro-op that cannot be
       placed, return credits for those, retry the rest next cycle.
     - ``+test=review`` (in-group chains on lane masks 01 and 11)
     - Pass, run of commit f7548fd: 277 accepted in 300 cycles on mask 01,
       384 on 11
   * - DR-2
     - A consumer reaches W, or is refilled, in the cycle its producer's tag
       is broadcast, misses the only broadcast and waits for ever.
     - High
     - Scoreboard written at the broadcast edge. W arrivals and refills
       compare with local tags and read the scoreboard through that edge's
       writes. W has its own read.
     - ``+test=review`` and ``+test=chains``; the model checks every cycle
       that a same-cluster dependent issues no earlier than the cycle after
       its producer
     - Pass, run of commit f7548fd
   * - DR-3
     - Two producers of one cluster feed one consumer lane in the other
       cluster in one cycle. One forwarded operand per lane arrives a cycle
       late, and a queue without back-pressure can overflow.
     - High
     - Eight fixed-latency forwarding slots, one per source lane, each with a
       mask of four consumer lanes. No arbitration.
     - ``+test=review`` (four producers of cluster 0 into lane 4 in one
       cycle)
     - Pass, run of commit f7548fd
   * - DR-4
     - An entry is appended to the tag-SRAM word that a refill reads at the
       same edge. The old word is issued twice and the new one is lost or
       late.
     - High
     - Write-through from the write port into the refill. An entry being
       written counts towards the refill.
     - ``+test=review`` and the refill sweep of ``+test=chains``
     - Pass, run of commit f7548fd
   * - DR-5
     - A chain with one link per group. The next group reads the producer
       table before the previous group's placements are written, so every
       link takes a new strand and two strands a lane run out.
     - Medium
     - S1 compares its sources with the destinations and placements of the
       group in S2.
     - ``+test=review`` (four interleaved chains, one link a group)
     - Pass, run of commit f7548fd: each chain in one lane, 800 in 200 cycles
   * - DR-6
     - A squashed load returns after a flush under a tag that rename has
       already given to a new producer. Its consumer wakes early and takes
       the wrong value.
     - High
     - In-flight and squashed tag vectors. Late results and wake-ups of
       squashed tags are dropped, and a micro-op whose destination is still
       squashed waits in steering.
     - ``+test=review`` and the squash walk over all 160 tags
     - Pass, run of commit f7548fd
   * - DR-7
     - Rename restores its credits and sends in the cycle after a flush
       while the buffer is still being cleared, or credits of squashed
       micro-ops return after it. The buffer overruns.
     - High
     - One flush cycle f at the port. Dispatch up to f discarded, from f+1
       kept, no credit returned in f+1. The flush goes straight to the input
       register, buffer and credit register.
     - ``+test=review`` and ``+test=flush``
     - Pass, run of commit f7548fd
   * - DR-8
     - A chain of four in one group makes the placement loop about 40 gate
       levels, about twice the cycle.
     - High
     - Candidates and dependence matrix computed in S1, fixed-depth conflict
       matrix in S2 (16 to 18 levels), registered hold with a holding
       register.
     - Placed and routed timing at SS (runs 05 and 09)
     - Pass: sign-off setup slack met in both modes at every corner, run 09;
       worst steering path +62.8 ps at SS
   * - DR-9
     - A result arrives 680 ps into its cycle and its consumer needs the
       operand in the next cycle. Two registers between ``res_*`` and
       ``fwd_*`` miss it.
     - High
     - Exactly one register, in the queue above the keep-out, with the mask
       read before it.
     - ``+test=review``; placed timing of ``res_*`` into the queue (run 02,
       then run 09)
     - Pass after the fix of run 02 (mask read one cycle ahead); run 09
       timing met, ``res_*`` into the queue +116.6 ps at SS
   * - DR-10
     - The AXI4-Lite, flush and scan logic and the keep-out leave cluster 0
       about 75 um wide. Its lane area fills to about 80%, its south pins
       crowd, and the late change has no room.
     - Medium
     - AXI4-Lite, flush and scan logic in the north-west corner. Only heads,
       comparators, arbiters and issue registers beside the SRAMs. A 60%
       density ceiling per region. South pins on two vertical layers.
     - Floorplan check of region densities on the placed design
     - Open: the south band is 59.0% (69.0% in run 07), but cluster 0 lanes
       61.7%, cluster 1 lanes 61.1%, north east 60.7% and north west 60.0%
       (run 08). The seven regions average 60.3% with the late-change strips
       kept, so the ceiling cannot hold in all of them
   * - DR-11
     - A multiply on a lane wakes its consumers four cycles before its
       result, and an add is selected on the same lane in the next cycle.
       Both results are due on that lane's ``res_*`` in the same cycle.
     - High
     - Result-port reservation. A lane selects no single-cycle micro-op in
       the cycle in which its registered wake-up is broadcast.
     - The model's check that no single-cycle micro-op issues on a lane three
       cycles after that lane's wake-up, in every run
     - Pass, run of commit f7548fd
   * - DR-12
     - ``clk`` and ``axi_clk`` arrive at separate ports. A difference in their
       arrival outside the block is not seen by the block's timing and breaks
       the ``LANE_EN`` and ``STATUS`` crossings.
     - High
     - A maximum arrival difference of 20 ps between the two clock ports,
       added to setup and hold uncertainty between ``clk`` and ``axi_clk`` in
       both directions, and made a chip integration requirement.
     - Constraints (20 ps added between the clocks) and the sign-off timing
       of run 09
     - Pass: hold and setup met between the clocks, run 09
   * - DR-13
     - The two resets are released through different synchronizers, a cycle
       or more apart. Credits returned just after the unit's reset are lost
       while rename is still in reset.
     - High
     - Start-up credits begin ``CREDIT_DELAY`` = 16 cycles after the internal
       reset releases. Rename must be out of reset by then, as an
       integration requirement.
     - ``+test=reset`` (first credits exactly 16 cycles after the internal
       reset releases)
     - Pass, run of commit f7548fd

The late change was reviewed in the same way, from the requirements and the
plan of the change alone, before its RTL was built into the layout. DR-14
to DR-20 are its findings. The bench cases PB-0 to PB-12 are those of
``+test=review +bound`` in the late change's bench (PB-9, PB-10 and PB-12 run at three strands a lane or more, PB-11 at two).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Result
   * - DR-14
     - Masked consumers could hold every entry of an inter-cluster queue that
       the holding head's producer needs, if entries were freed only at the
       consumers' issue and a producer needed a free entry to issue.
     - High, if either rule held
     - None needed. The queues are eight fixed-latency forwarding slots with
       one register between ``res_*`` and ``fwd_*`` (DR-3, DR-9). A result
       leaves in the next cycle whatever its consumers do, and no producer
       waits on a slot.
     - Every bench run (the model checks each forwarded operand's cycle);
       PB-1 (operand 300 cycles late, a lane-1 chain issuing meanwhile)
     - No fault in this design; PB-1 passes
   * - DR-15
     - The two AND gates of a lane, on the select's and the lookup's
       requests, placed in the strip 56 um from the select add a round trip
       of wire to the wake-up and select loop.
     - High
     - The ECO places each AND gate at the select or lookup that it feeds;
       only registers and next-state logic stand in the strip.
     - ECO run 10: loop slack before and after, placement picture
     - See run 10
   * - DR-16
     - The mask's next state starts at the grant, the end of the loop, and
       runs about eight levels more; the plan's timing argument compared it
       the wrong way.
     - Medium
     - No change to the RTL. The mask registers and the gates of their next
       state stand beside the heads, not in the strip. With them in the strip
       the first ECO layout missed setup on the mask register by 26 ps at SS
       (flow extraction); beside the heads it met with +45 ps.
     - ECO run 10 timing at SS
     - See run 10
   * - DR-17
     - At ``STRANDS`` = 3 or 4, three younger strands of pipelined
       multi-cycle micro-ops can reserve the result port every cycle. A
       ready single-cycle head is then never selected and, not waiting,
       never counted.
     - Medium
     - None at the built ``STRANDS`` = 2, where one younger strand cannot
       reserve every cycle. For 3 or 4 strands, counting the passes of every
       valid head is the fix; it is not built.
     - Reasoning; no bench case at 4 strands for it
     - Open for ``STRANDS`` of 3 or more
   * - DR-18
     - The starvation test counts passes only from the cycle the head could
       first issue, so a bound of 17 or 20 would pass it.
     - Medium
     - Exact-count cases: 16 passes on each lane, head in either strand; the
       model checks at most 16 at every issue, in every run.
     - PB-0, the model's check; by hand, a bound of 15 fails the PB cases and
       a mask that never loads fails six runs
     - Pass, eco bench of commit ecab165
   * - DR-19
     - No bound is stated for the stall once the operand has arrived, so a
       bench cannot check that the block ends.
     - Low
     - Rule H10 of the interface: at ``STRANDS`` = 2 the head at the bound
       issues 5 cycles after the later of its wake-up and its last pass.
     - PB-2 (operand offsets -3 to +2 around the last pass)
     - Pass, eco bench of commit ecab165
   * - DR-20
     - Steering goes on placing new work into a blocked lane's empty
       strands, where it waits for the block even when other lanes are free.
     - Low
     - None in the logic; stated in rule H10.
     - PB-1 shows the stall and another lane's progress. PB-11 holds lane
       0's head at the bound for 400 cycles, with its chain's strand empty,
       while rename offers independent single-cycle micro-ops four a cycle
       on all lanes, and runs the same wait with the head not at the bound
     - Measured, no fault against a stated rule (eco bench of commit
       5a9ab7f): ``dispatch_blocked_per_kcycle`` 272, that is 109
       micro-ops in the 400 cycles, 108 of them in cycles of four, all in
       the first 29 cycles; one was placed into lane 0 and issued after the
       head, 400 cycles after its dispatch. The same wait without the block
       takes 123 (32 cycles). What limits dispatch is the age window of 128
       ROB indices, which the older outstanding operand holds open, not the
       block: the blocked case holds 14 more entries of its own chain. The 7
       micro-ops with no other micro-op of their lane issued between their
       dispatch and issue issued within 8 cycles (T1); of those with others
       of their lane in between, the longest took 12

The mutant that inverts the reset of the lookup turn (the turn then stays
off, and the oldest waiting head always takes the lookup) was run by
tests/mutants/prove_lookup_turn.sh; run record 13 gives its results. The
equivalence checker finds the mutant lane not equal to the clean lane at
``STRANDS`` = 2 when the lane's inputs are free. Under the dispatch rules
(program order into the strands) a bounded check found no difference in 23
clock cycles from reset, and the unbounded proof was not decided. A model
with one step a cycle (tests/mutants/prove_lookup_turn_single.sh, clock
gates taken as enables) reaches 24 cycles, and its unbounded proofs by
induction and by PDR were not decided either. Asked one assertion at a
time (tests/mutants/aiger_induction.py), the property with its slot facts
is 1-inductive in both models, and with the mutant keeping the property
for all inputs and two lanes that keep it being equal, the mutant lane
equals the clean lane under the dispatch rules, with no bound. So at two
strands the mutant is proven equivalent under the dispatch rules, and not
with free inputs, which the sign-off mutants check takes. PB-9 and
PB-10 do not kill it at four strands; PB-12 (holding head at the bound, its
operand woken while an older waiting head's operand stays out) does, at
three and four strands, and passes on the clean lane.

Two further points were noted without being ranked as faults. At
``STRANDS`` = 2 a strand is reused about four cycles after it is chosen. The
sustained workload run (``+test=workload``) shows that dispatch still holds
four micro-ops a cycle (``dispatch_per_kcycle`` 4000, commit f7548fd).
``wake_*`` into its register has little margin and must stay LVT with the
register at the pin; the sign-off timing of run 09 meets it (+44.1 ps at SS,
the worst setup path of the block).

The plan of the low-power revision of release 1.1 (Helvellyn-ISU
specification, section "Low-power revision (release 1.1)") was reviewed in
one round, with the requirements, the plan and the released project to
read. DR-21 to DR-24 are its findings. Each row names the check or run that
shows the fix, and its result from the revision's runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
     - Result
   * - DR-21
     - An SRAM clock gate of the x2 cell misses the 60 ps clock slew limit.
       Into the SRAM pin's 25 fF it gives about 96 ps at TT, and the pins of
       the outer payload SRAMs face the pin channel, about 14 um from the
       nearest legal site, so the gate also drives that wire.
     - High
     - ``DRIVE`` = 5 in ``isu_clock_gate`` selects ``ICGx5_ASAP7_75t_L`` for
       the SRAM gates, and each gate stands at the legal site nearest its
       pin.
     - Sign-off ``clocks`` and ``electrical`` at every corner on the
       revision, and the worst SRAM clock pin slew in its run record
     - Met: sign-off run 32 passes ``clocks`` (worst clock pin 43.2 ps at
       TT) and ``electrical`` at every corner; the SRAM clock pins' worst
       slew is 42.1 ps at SS, 28.8 ps at TT and 22.2 ps at FF (record 15)
   * - DR-22
     - Release 1.0's clock-tree script (``flow/cts.tcl``) takes both clock
       pins of each SRAM off their nets and hangs them on one buffer pair
       fed from the first pin's net. On the revision the write gate would
       then drive nothing and the SRAM would never be written. CI's
       equivalence check runs before the tree and would not see it.
     - High
     - The revision has its own clock-tree step, which keeps each pin on
       its own gate and stops with an error otherwise. Release 1.0's
       script is not changed.
     - The check seen to fail on a layout with the pins joined (``make
       test-sram-gate-check`` runs release 1.0's tree script on the
       revision's placed database and expects the check to fail), and
       sign-off ``equiv`` and the bench on the revision's final netlist
     - Met: the check fails on all 32 pins of the joined layout (``make
       test-sram-gate-check``), passes before and after the revision's own
       tree; run 32 passes ``equiv`` and the bench on the final netlist
       (``gatesim`` 24 of 24)
   * - DR-23
     - The plan measured the hold rule for the SRAM write inputs against
       the lane's registers. The write data, address and enable are
       launched by steering's W registers (``u_steer.g_write``), so the
       rule did not measure the paths that set the hold.
     - Medium
     - The rule is a hold slack at FF into the SRAM write pins of at least
       +2.6 ps. The clock gates of the W registers and the SRAM gates are
       balanced together, and hold cells on SRAM inputs are counted as a
       class of their own.
     - The revision's run record, with the slack of the SRAM groups and
       the hold cells by class before and after the change
     - Met: worst hold into the SRAM write pins at FF +3.1 ps on run 32's
       parasitics; the SRAM pins arrive from 20.9 ps before to 7.3 ps after
       the W registers' mean; hold cells on SRAM inputs 1,653 before, 578
       after (record 15)
   * - DR-24
     - The revision's sign-off target could not run alone from a clean
       checkout, because its ``[frozen]`` start is the late change's
       layout, which nothing built first.
     - Medium
     - ``make signoff-lp`` builds the late change's layout first.
     - ``make signoff-lp`` from a clean clone
     - Met for the build: in a clean clone of commit f98bc82 with an empty
       build folder, ``make eco-finish lp-finish lp-views`` (the
       prerequisites of ``make signoff-lp``) built release 1.0's and the
       late change's layouts first and the revision's to run 30's DEF, in
       21 minutes. The revision's sign-off in a clean clone is run 34 of
       ``make signoff`` (record 16)

The review items were entered here as the runs were made. The interface's
cycle rules that the bench checks are those of the Helvellyn-ISU interface,
section "Where requests meet".
