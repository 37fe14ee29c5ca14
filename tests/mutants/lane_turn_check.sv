// ============================================================================
// lane_turn_check.sv : Properties of one lane on the lookup turn
// ============================================================================

// One lane (isu_lane, or a renamed copy of it, by LANE_MODULE) with free
// inputs. Clock gates are their model (models/ICGx2_ASAP7_75t_L.sv); the
// clock toggles in every step (formal_seq.v). The tag SRAM keeps its model
// (models/fakeregfile_64x64.sv), with any contents at power-up; the payload
// SRAM, whose data reaches iss_uop alone, gives free read data (the
// runner's Yosys script takes its model out). Any power-up; reset is 1 up
// to and including the first rising edge of the clock and free after it;
// scan_en is 0; tags written are 0 to 159, as is wake_tag.
//
// CHECK_ALLOW: in every step after the first edge, each waiting head has
// its lookup_allow, so the lookup turn never narrows the lookup's request:
// lookup_request equals head_waiting, as in a lane without the turn.
// STRENGTHEN (with CHECK_ALLOW and PROGRAM_ORDER, two strands): facts of
// the lane's strands, SRAM words, pass counts and mask, asserted beside
// the property so that it can be proved by induction; each is proved with
// the rest, none is assumed.
// SLOT_FACTS (instead of STRENGTHEN, same use): the same facts with each
// SRAM word read at a fixed address (strand x, slot p) and a slot taken as
// live when it lies within count of the head slot, so that no fact reads
// the SRAM at an address that depends on the state.
// PROGRAM_ORDER: the inputs keep the dispatch rules of a lane: a write goes
// to an existing strand that is not full, and its ROB index follows that of
// the last write since the last reset or flush and that of each valid head
// of the lane by 1 to 127.
`ifndef STRANDS_VALUE
`define STRANDS_VALUE 2
`endif
`ifndef LANE_MODULE
`define LANE_MODULE isu_lane
`endif

module lane_turn_check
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

  logic                 lane_drained;
  logic                 lane_tag_valid;
  logic [TAG_WIDTH-1:0] lane_tag;
  logic                 report_valid;
  logic [1:0]           report_strand;
  logic                 iss_valid;
  logic [UOP_WIDTH-1:0] iss_uop;

  `LANE_MODULE #(
    .STRANDS (STRANDS)
  ) u_lane (
    .clk            (clk),
    .reset          (reset),
    .flush          (flush),
    .scan_en        (1'b0),
    .lane_enable    (lane_enable),
    .lane_drained   (lane_drained),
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
    .lane_tag_valid (lane_tag_valid),
    .lane_tag       (lane_tag),
    .report_valid   (report_valid),
    .report_strand  (report_strand),
    .iss_valid      (iss_valid),
    .iss_uop        (iss_uop)
  );

  // --------------------------------------------------------------------------
  // Reset up to and including the first rising edge; input rules
  // --------------------------------------------------------------------------

  logic risen = 1'b0;

  always_ff @(posedge clk) begin
    risen <= 1'b1;
  end

  // b follows a by 1 to 127: b is younger than a and a is not younger than
  // b (at a distance of 128 the lane's compare calls each older than the
  // other; the ROB holds at most 128 micro-ops, so live indices are never
  // that far apart)
  function automatic logic rob_younger(input logic [ROB_WIDTH-1:0] a, input logic [ROB_WIDTH-1:0] b);
    logic [ROB_WIDTH-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[ROB_WIDTH-1];
  endfunction

  logic [ROB_WIDTH-1:0] write_rob;

  assign write_rob = write_uop[ROB_LSB +: ROB_WIDTH];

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

`ifdef PROGRAM_ORDER
  logic                 last_valid = 1'b0;
  logic [ROB_WIDTH-1:0] last_rob;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      last_valid <= 1'b0;
    end else if (write_valid) begin
      last_valid <= 1'b1;
      last_rob   <= write_rob;
    end
  end

  always_comb begin
    if (write_valid) begin
      assume (write_strand < STRANDS);
      if (last_valid) begin
        assume (rob_younger(last_rob, write_rob));
      end
    end
  end

  for (genvar s = 0; s < STRANDS; s++) begin : g_order
    always_comb begin
      if (write_valid) begin
        if (u_lane.g_strand[s].u_strand.head_valid) begin
          assume (rob_younger(u_lane.g_strand[s].u_strand.head_half[ROB_LSB +: ROB_WIDTH], write_rob));
        end
        if (write_strand == 2'(s)) begin
          assume (u_lane.g_strand[s].u_strand.count < 5'(STRAND_ENTRIES));
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

`ifdef CHECK_ALLOW
  always_comb begin
    if (risen) begin
      assert ((u_lane.head_waiting & ~u_lane.lookup_allow) == '0);
    end
  end

  // After the reset, the holding head's turn of a block with every head
  // valid is reached: the case that the turn is for is within reach
  always_comb begin
    cover (risen && u_lane.u_pass_bound.lookup_turn && (&u_lane.head_valid));
  end
`endif

`ifdef STRENGTHEN
  // ROB index in a tag half and in a word of the tag SRAM
  function automatic logic [ROB_WIDTH-1:0] rob_of(input logic [HALF_WIDTH-1:0] half);
    return half[ROB_LSB +: ROB_WIDTH];
  endfunction

  // b is a as old, or older by 0 to 127: within the half range below a
  function automatic logic rob_within(input logic [ROB_WIDTH-1:0] a, input logic [ROB_WIDTH-1:0] b);
    logic [ROB_WIDTH-1:0] difference;
    difference = a - b;
    return !difference[ROB_WIDTH-1];
  endfunction

  // ROB index of entry j of strand x (j = 0 is the head), from the SRAM
  logic [1:0][15:0][ROB_WIDTH-1:0] entry_rob;
  logic [1:0][15:0]                entry_live;
  logic [1:0][4:0]                 count;
  logic [1:0][3:0]                 head_slot;
  logic [1:0][ROB_WIDTH-1:0]       head_rob;

  for (genvar x = 0; x < 2; x++) begin : g_entry
    assign count[x]     = u_lane.g_strand[x].u_strand.count;
    assign head_slot[x] = u_lane.g_strand[x].u_strand.head_slot;
    assign head_rob[x]  = rob_of(u_lane.g_strand[x].u_strand.head_half);
    for (genvar j = 0; j < 16; j++) begin : g_slot
      logic [3:0] slot;
      assign slot              = head_slot[x] + 4'(j);
      assign entry_rob[x][j]   = rob_of(u_lane.u_tag_sram.u_macro.memory[{1'(x), slot}]);
      assign entry_live[x][j]  = (5'(j) < count[x]);
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_strand_facts
    localparam int Y = 1 - x;
    logic next_valid;
    logic in_flight;
    logic [4:0] pass_count;

    assign next_valid = u_lane.g_strand[x].u_strand.next_valid;
    assign in_flight  = u_lane.refill_valid && (u_lane.read_strand == 2'(x));
    assign pass_count = u_lane.u_pass_bound.pass_count[x];

    always_comb begin
      if (risen) begin
        // Occupancy, slots and valid bits
        assert (count[x] <= 5'(STRAND_ENTRIES));
        assert (u_lane.g_strand[x].u_strand.tail_slot == head_slot[x] + count[x][3:0]);
        assert (u_lane.g_strand[x].u_strand.head_valid == (count[x] != '0));
        assert (!next_valid || (count[x] >= 5'd2));
        assert (!(count[x] >= 5'd2) || next_valid || in_flight);
        assert (!in_flight || (!next_valid && (count[x] >= 5'd2)));
        // The flops and the read data hold the SRAM words of their slots
        assert (!u_lane.g_strand[x].u_strand.head_valid || (head_rob[x] == entry_rob[x][0]));
        assert (!next_valid || (rob_of(u_lane.g_strand[x].u_strand.next_half) == entry_rob[x][1]));
        assert (!in_flight || (rob_of(u_lane.u_tag_sram.u_macro.rdata_out) == entry_rob[x][1]));
        // Pass count: 0 to 16, only for a valid head, and every live entry
        // of the other strand younger than a head that has been passed
        assert (!pass_count[4] || (pass_count[3:0] == '0));
        assert ((pass_count == '0) || u_lane.g_strand[x].u_strand.head_valid);
      end
    end

    for (genvar j = 0; j < 16; j++) begin : g_order_facts
      always_comb begin
        if (risen) begin
          // Within the half range below the last write, and every live
          // entry of the other strand younger than a head that has been
          // passed
          if (entry_live[x][j]) begin
            assert (last_valid && rob_within(last_rob, entry_rob[x][j]));
          end
          if ((pass_count != '0) && entry_live[Y][j]) begin
            assert (rob_younger(entry_rob[x][0], entry_rob[Y][j]));
          end
        end
      end
      // In program order within the strand
      if (j < 15) begin : g_next
        always_comb begin
          if (risen && entry_live[x][j + 1]) begin
            assert (rob_younger(entry_rob[x][j], entry_rob[x][j + 1]));
          end
        end
      end
    end
  end

  logic [ROB_WIDTH-1:0] head_difference;

  assign head_difference = head_rob[0] - head_rob[1];

  always_comb begin
    if (risen) begin
      // Age of the heads, mask and turn
      assert (u_lane.older_pair == head_difference[ROB_WIDTH-1]);
      assert (u_lane.block_mask[1] == (u_lane.u_pass_bound.pass_count[0][4] && u_lane.older_pair));
      assert (u_lane.block_mask[0] == (u_lane.u_pass_bound.pass_count[1][4] && !u_lane.older_pair));
      assert (!u_lane.u_pass_bound.lookup_turn || u_lane.u_pass_bound.pass_count[0][4] ||
              u_lane.u_pass_bound.pass_count[1][4]);
    end
  end
`endif

`ifdef SLOT_FACTS
  // ROB index in a tag half and in a word of the tag SRAM
  function automatic logic [ROB_WIDTH-1:0] rob_of(input logic [HALF_WIDTH-1:0] half);
    return half[ROB_LSB +: ROB_WIDTH];
  endfunction

  // b is a as old, or older by 0 to 127: within the half range below a
  function automatic logic rob_within(input logic [ROB_WIDTH-1:0] a, input logic [ROB_WIDTH-1:0] b);
    logic [ROB_WIDTH-1:0] difference;
    difference = a - b;
    return !difference[ROB_WIDTH-1];
  endfunction

  // ROB index of the word in slot p of strand x, read from the SRAM at a
  // fixed address, and whether the slot is live (within count of the head)
  logic [1:0][15:0][ROB_WIDTH-1:0] slot_rob;
  logic [1:0][15:0]                slot_live;
  logic [1:0][4:0]                 count;
  logic [1:0][3:0]                 head_slot;
  logic [1:0][3:0]                 next_slot;
  logic [1:0][ROB_WIDTH-1:0]       head_rob;

  for (genvar x = 0; x < 2; x++) begin : g_entry
    assign count[x]     = u_lane.g_strand[x].u_strand.count;
    assign head_slot[x] = u_lane.g_strand[x].u_strand.head_slot;
    assign next_slot[x] = head_slot[x] + 4'd1;
    assign head_rob[x]  = rob_of(u_lane.g_strand[x].u_strand.head_half);
    for (genvar p = 0; p < 16; p++) begin : g_slot
      logic [3:0] offset;
      assign offset          = 4'(p) - head_slot[x];
      assign slot_rob[x][p]  = rob_of(u_lane.u_tag_sram.u_macro.memory[16 * x + p]);
      assign slot_live[x][p] = ({1'b0, offset} < count[x]);
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_strand_facts
    localparam int Y = 1 - x;
    logic next_valid;
    logic in_flight;
    logic [4:0] pass_count;

    assign next_valid = u_lane.g_strand[x].u_strand.next_valid;
    assign in_flight  = u_lane.refill_valid && (u_lane.read_strand == 2'(x));
    assign pass_count = u_lane.u_pass_bound.pass_count[x];

    always_comb begin
      if (risen) begin
        // Occupancy, slots and valid bits
        assert (count[x] <= 5'(STRAND_ENTRIES));
        assert (u_lane.g_strand[x].u_strand.tail_slot == head_slot[x] + count[x][3:0]);
        assert (u_lane.g_strand[x].u_strand.head_valid == (count[x] != '0));
        assert (!next_valid || (count[x] >= 5'd2));
        assert (!(count[x] >= 5'd2) || next_valid || in_flight);
        assert (!in_flight || (!next_valid && (count[x] >= 5'd2)));
        // Pass count: 0 to 16, only for a valid head
        assert (!pass_count[4] || (pass_count[3:0] == '0));
        assert ((pass_count == '0) || u_lane.g_strand[x].u_strand.head_valid);
      end
    end

    for (genvar p = 0; p < 16; p++) begin : g_slot_facts
      localparam int PREVIOUS = (p + 15) % 16;
      always_comb begin
        if (risen) begin
          // The flops and the read data hold the SRAM words of their slots
          if (u_lane.g_strand[x].u_strand.head_valid && (head_slot[x] == 4'(p))) begin
            assert (head_rob[x] == slot_rob[x][p]);
          end
          if (next_valid && (next_slot[x] == 4'(p))) begin
            assert (rob_of(u_lane.g_strand[x].u_strand.next_half) == slot_rob[x][p]);
          end
          if (in_flight && (next_slot[x] == 4'(p))) begin
            assert (rob_of(u_lane.u_tag_sram.u_macro.rdata_out) == slot_rob[x][p]);
          end
          if (slot_live[x][p]) begin
            // Within the half range below the last write
            assert (last_valid && rob_within(last_rob, slot_rob[x][p]));
            // In program order within the strand: younger than the slot
            // before it, unless it is the head
            if (head_slot[x] != 4'(p)) begin
              assert (rob_younger(slot_rob[x][PREVIOUS], slot_rob[x][p]));
            end
          end
          // Every live entry of the other strand younger than a head that
          // has been passed
          if ((pass_count != '0) && slot_live[Y][p]) begin
            assert (rob_younger(head_rob[x], slot_rob[Y][p]));
          end
        end
      end
    end
  end

  logic [ROB_WIDTH-1:0] head_difference;

  assign head_difference = head_rob[0] - head_rob[1];

  always_comb begin
    if (risen) begin
      // Age of the heads, mask and turn
      assert (u_lane.older_pair == head_difference[ROB_WIDTH-1]);
      assert (u_lane.block_mask[1] == (u_lane.u_pass_bound.pass_count[0][4] && u_lane.older_pair));
      assert (u_lane.block_mask[0] == (u_lane.u_pass_bound.pass_count[1][4] && !u_lane.older_pair));
      assert (!u_lane.u_pass_bound.lookup_turn || u_lane.u_pass_bound.pass_count[0][4] ||
              u_lane.u_pass_bound.pass_count[1][4]);
    end
  end
`endif

endmodule
