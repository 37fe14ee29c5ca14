// ============================================================================
// lane_miter.sv : Miter of a lane with and without a pass-bound mutant
// ============================================================================

// The step that joins the properties of lane_turn_check.sv into an
// equivalence. isu_lane from the clean sources and isu_lane_mut, a renamed
// copy of the lane whose pass bound carries a mutant, take the same
// inputs, which are the miter's own and free. Clock gates are their model
// (models/ICGx2_ASAP7_75t_L.sv); the clock toggles in every step
// (formal_seq.v). The SRAMs are compared at their pins: the runner's Yosys
// script takes the four SRAM models out, and both lanes read the same free
// data from each SRAM. Both lanes are taken to keep, after the first edge,
// the property that lane_turn_check.sv checks for each (CHECK_ALLOW: no
// waiting head lacks its lookup_allow, so the lookup turn never narrows
// the lookup's request). The claim, asserted in every step: the two lanes'
// outputs, lane clocks and SRAM pins are equal, and so is every register
// and latch but lookup_turn (which makes the claim inductive), when
//   - both power up in the same state, any state: every register and latch
//     of one equals its twin in the other in step 0 (for any power-up of
//     the mutant, the clean lane can power up alike);
//   - reset is 1 up to and including the first rising edge of the clock,
//     and free after it (it may come again at any time);
//   - scan_en is 0;
//   - tags written are 0 to 159 (interface: tags 160 to 255 never occur),
//     as is wake_tag; a read past the end of the 160-entry scoreboard,
//     which only a tag left from power-up can make, gives 0 in both lanes
//     (the runner's Yosys script sets such x values to 0).
`ifndef STRANDS_VALUE
`define STRANDS_VALUE 2
`endif

module lane_miter
  import isu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    flush,
  input  logic                                    lane_enable,
  input  logic                                    write_valid,
  input  logic [1:0]                              write_strand,
  input  logic [UOP_WIDTH-1:0]                    write_uop,
  input  logic [TAGS-1:0]                         scoreboard,
  input  logic [CLUSTER_LANES-1:0]                remote_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] remote_tag,
  input  logic [CLUSTER_LANES-1:0]                local_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] local_tag,
  input  logic                                    wake_reserve,
  input  logic                                    wake_broadcast,
  input  logic [TAG_WIDTH-1:0]                    wake_tag
);

  localparam int STRANDS = `STRANDS_VALUE;

  logic       first;
  logic [7:0] steps;

  formal_seq u_seq (
    .clk   (clk),
    .first (first),
    .steps (steps)
  );

  // Outputs of the clean lane (index 0) and the mutant (index 1)
  logic [1:0]                lane_drained;
  logic [1:0]                lane_tag_valid;
  logic [1:0][TAG_WIDTH-1:0] lane_tag;
  logic [1:0]                report_valid;
  logic [1:0][1:0]           report_strand;
  logic [1:0]                iss_valid;
  logic [1:0][UOP_WIDTH-1:0] iss_uop;

  isu_lane #(
    .STRANDS (STRANDS)
  ) u_clean (
    .clk            (clk),
    .reset          (reset),
    .flush          (flush),
    .scan_en        (1'b0),
    .lane_enable    (lane_enable),
    .lane_drained   (lane_drained[0]),
    .write_valid    (write_valid),
    .write_strand   (write_strand),
    .write_uop      (write_uop),
    .scoreboard     (scoreboard),
    .remote_valid   (remote_valid),
    .remote_tag     (remote_tag),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .wake_reserve   (wake_reserve),
    .wake_broadcast (wake_broadcast),
    .wake_tag       (wake_tag),
    .lane_tag_valid (lane_tag_valid[0]),
    .lane_tag       (lane_tag[0]),
    .report_valid   (report_valid[0]),
    .report_strand  (report_strand[0]),
    .iss_valid      (iss_valid[0]),
    .iss_uop        (iss_uop[0])
  );

  isu_lane_mut #(
    .STRANDS (STRANDS)
  ) u_mutant (
    .clk            (clk),
    .reset          (reset),
    .flush          (flush),
    .scan_en        (1'b0),
    .lane_enable    (lane_enable),
    .lane_drained   (lane_drained[1]),
    .write_valid    (write_valid),
    .write_strand   (write_strand),
    .write_uop      (write_uop),
    .scoreboard     (scoreboard),
    .remote_valid   (remote_valid),
    .remote_tag     (remote_tag),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .wake_reserve   (wake_reserve),
    .wake_broadcast (wake_broadcast),
    .wake_tag       (wake_tag),
    .lane_tag_valid (lane_tag_valid[1]),
    .lane_tag       (lane_tag[1]),
    .report_valid   (report_valid[1]),
    .report_strand  (report_strand[1]),
    .iss_valid      (iss_valid[1]),
    .iss_uop        (iss_uop[1])
  );

  // --------------------------------------------------------------------------
  // Reset up to and including the first rising edge
  // --------------------------------------------------------------------------

  logic risen = 1'b0;

  always_ff @(posedge clk) begin
    risen <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // The same power-up in both lanes
  // --------------------------------------------------------------------------

  // Every register and latch of the lane but those of the SRAM models (the
  // list that Yosys gives for isu_lane; the runner checks that it is whole)
`define COUPLE(path) assume (u_clean.path == u_mutant.path);

  always_comb begin
    if (first) begin
      `COUPLE(u_lane_gate.u_icg.enable_latched)
      `COUPLE(u_read_gate.u_icg.enable_latched)
      `COUPLE(u_issue_gate.u_icg.enable_latched)
      `COUPLE(lane_drained)
      `COUPLE(older_pair)
      `COUPLE(refill_valid)
      `COUPLE(read_valid)
      `COUPLE(read_half)
      `COUPLE(read_strand)
      `COUPLE(iss_valid)
      `COUPLE(iss_uop)
      `COUPLE(u_pass_bound.pass_count)
      `COUPLE(u_pass_bound.block_mask)
      `COUPLE(u_pass_bound.lookup_turn)
    end
  end

  for (genvar s = 0; s < STRANDS; s++) begin : g_couple
    always_comb begin
      if (first) begin
        `COUPLE(g_strand[s].u_strand.u_head_gate.u_icg.enable_latched)
        `COUPLE(g_strand[s].u_strand.u_next_gate.u_icg.enable_latched)
        `COUPLE(g_strand[s].u_strand.head_valid)
        `COUPLE(g_strand[s].u_strand.head_half)
        `COUPLE(g_strand[s].u_strand.head_ready)
        `COUPLE(g_strand[s].u_strand.next_valid)
        `COUPLE(g_strand[s].u_strand.next_half)
        `COUPLE(g_strand[s].u_strand.next_ready)
        `COUPLE(g_strand[s].u_strand.count)
        `COUPLE(g_strand[s].u_strand.head_slot)
        `COUPLE(g_strand[s].u_strand.tail_slot)
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------

  always_comb begin
    if (!risen) begin
      assume (reset);
    end
    if (write_valid) begin
      assume (write_uop[SOURCE1_LSB +: TAG_WIDTH] < TAGS);
      assume (write_uop[SOURCE2_LSB +: TAG_WIDTH] < TAGS);
      assume (write_uop[DEST_LSB +: TAG_WIDTH] < TAGS);
    end
    assume (wake_tag < TAGS);
  end

  // --------------------------------------------------------------------------
  // Both lanes keep the property of lane_turn_check.sv
  // --------------------------------------------------------------------------

  always_comb begin
    if (risen) begin
      assume ((u_clean.head_waiting & ~u_clean.lookup_allow) == '0);
      assume ((u_mutant.head_waiting & ~u_mutant.lookup_allow) == '0);
    end
  end

  // Every register and latch but lookup_turn equal to its twin
`define SAME(path) assert (u_clean.path == u_mutant.path);

  always_comb begin
    `SAME(u_lane_gate.u_icg.enable_latched)
    `SAME(u_read_gate.u_icg.enable_latched)
    `SAME(u_issue_gate.u_icg.enable_latched)
    `SAME(lane_drained)
    `SAME(older_pair)
    `SAME(refill_valid)
    `SAME(read_valid)
    `SAME(read_half)
    `SAME(read_strand)
    `SAME(iss_valid)
    `SAME(iss_uop)
    `SAME(u_pass_bound.pass_count)
    `SAME(u_pass_bound.block_mask)
  end

  for (genvar s = 0; s < STRANDS; s++) begin : g_same
    always_comb begin
      `SAME(g_strand[s].u_strand.u_head_gate.u_icg.enable_latched)
      `SAME(g_strand[s].u_strand.u_next_gate.u_icg.enable_latched)
      `SAME(g_strand[s].u_strand.head_valid)
      `SAME(g_strand[s].u_strand.head_half)
      `SAME(g_strand[s].u_strand.head_ready)
      `SAME(g_strand[s].u_strand.next_valid)
      `SAME(g_strand[s].u_strand.next_half)
      `SAME(g_strand[s].u_strand.next_ready)
      `SAME(g_strand[s].u_strand.count)
      `SAME(g_strand[s].u_strand.head_slot)
      `SAME(g_strand[s].u_strand.tail_slot)
    end
  end

  // --------------------------------------------------------------------------
  // The claim
  // --------------------------------------------------------------------------

  always_comb begin
    assert (lane_drained[0] == lane_drained[1]);
    assert (lane_tag_valid[0] == lane_tag_valid[1]);
    assert (lane_tag[0] == lane_tag[1]);
    assert (report_valid[0] == report_valid[1]);
    assert (report_strand[0] == report_strand[1]);
    assert (iss_valid[0] == iss_valid[1]);
    assert (iss_uop[0] == iss_uop[1]);
    assert (u_clean.lane_clk == u_mutant.lane_clk);
    assert (u_clean.u_tag_sram.read_enable == u_mutant.u_tag_sram.read_enable);
    assert (u_clean.u_tag_sram.read_address == u_mutant.u_tag_sram.read_address);
    assert (u_clean.u_tag_sram.write_enable == u_mutant.u_tag_sram.write_enable);
    assert (u_clean.u_tag_sram.write_address == u_mutant.u_tag_sram.write_address);
    assert (u_clean.u_tag_sram.write_data == u_mutant.u_tag_sram.write_data);
    assert (u_clean.u_payload_sram.read_enable == u_mutant.u_payload_sram.read_enable);
    assert (u_clean.u_payload_sram.read_address == u_mutant.u_payload_sram.read_address);
    assert (u_clean.u_payload_sram.write_enable == u_mutant.u_payload_sram.write_enable);
    assert (u_clean.u_payload_sram.write_address == u_mutant.u_payload_sram.write_address);
    assert (u_clean.u_payload_sram.write_data == u_mutant.u_payload_sram.write_data);
  end

endmodule
