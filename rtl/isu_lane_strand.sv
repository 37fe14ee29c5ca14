// ============================================================================
// isu_lane_strand.sv : One strand, head and next entries in flops
// ============================================================================

// Entries beyond the first two stay in the tag SRAM. Position one is either
// the next flop or a refill arriving from the SRAM; a refill is requested
// only when the head issues and an SRAM entry written at an earlier edge is
// due. When the due entry is the one at W in the same cycle, it is written
// straight into the next flop instead, so no refill ever reads a word being
// written at the same edge.
module isu_lane_strand
  import isu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      lane_clk,
  input  logic                                      reset,
  input  logic                                      flush,
  input  logic                                      scan_en,

  // Selection
  input  logic                                      issue,

  // Entry at W
  input  logic                                      write_here,
  input  logic [HALF_WIDTH-1:0]                     write_half,
  input  logic [1:0]                                write_ready,

  // Entry from the tag SRAM
  input  logic                                      refill_here,
  input  logic [HALF_WIDTH-1:0]                     refill_half,
  input  logic [1:0]                                refill_ready,

  // Scoreboard lookup for the head
  input  logic                                      lookup_here,
  input  logic [1:0]                                lookup_ready,

  // Local tags of the cluster
  input  logic [CLUSTER_LANES-1:0]                  local_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   local_tag,

  // Head
  output logic                                      head_valid,
  output logic [HALF_WIDTH-1:0]                     head_half,
  output logic [1:0]                                head_ready,
  output logic [ROB_WIDTH-1:0]                      head_rob_next,

  // Slots and occupancy
  output logic [3:0]                                head_slot,
  output logic [3:0]                                refill_slot,
  output logic [3:0]                                tail_slot,
  output logic                                      refill_request,
  output logic                                      empty
);

  logic                  next_valid;
  logic [HALF_WIDTH-1:0] next_half;
  logic [1:0]            next_ready;
  logic [4:0]            count;

  // Occupancy
  logic count_is_one;
  logic count_is_two;
  logic count_above_two;

  assign count_is_one    = (count == 5'd1);
  assign count_is_two    = (count == 5'd2);
  assign count_above_two = (count > 5'd2);
  assign empty           = (count == 5'd0);

  // Local tag compares
  logic [1:0] head_match;
  logic [1:0] next_match;

  for (genvar i = 0; i < 2; i++) begin : g_source
    localparam int LSB = (i == 0) ? SOURCE1_LSB : SOURCE2_LSB;

    isu_lane_tag_match u_head_match (
      .source      (head_half[LSB +: TAG_WIDTH]),
      .tag_valid   (local_valid),
      .tag         (local_tag),
      .match       (head_match[i])
    );

    isu_lane_tag_match u_next_match (
      .source      (next_half[LSB +: TAG_WIDTH]),
      .tag_valid   (local_valid),
      .tag         (local_tag),
      .match       (next_match[i])
    );
  end

  // Head source
  logic take_next_head;
  logic take_refill_head;
  logic take_write_head;
  logic head_load;

  assign take_next_head   = issue & next_valid;
  assign take_refill_head = issue & refill_here;
  assign take_write_head  = write_here & (issue ? count_is_one : ~head_valid);
  assign head_load        = take_next_head | take_refill_head | take_write_head;

  logic [HALF_WIDTH-1:0] head_half_next;
  logic [1:0]            head_ready_next;
  logic                  head_valid_next;

  always_comb begin
    if (take_next_head) begin
      head_half_next  = next_half;
      head_ready_next = next_ready | next_match;
    end else if (take_refill_head) begin
      head_half_next  = refill_half;
      head_ready_next = refill_ready;
    end else if (take_write_head) begin
      head_half_next  = write_half;
      head_ready_next = write_ready;
    end else begin
      head_half_next  = head_half;
      head_ready_next = head_ready | head_match | ({2{lookup_here}} & lookup_ready);
    end
  end

  assign head_valid_next = issue ? (next_valid | refill_here | write_here) : (head_valid | write_here);
  assign head_rob_next   = head_half_next[ROB_LSB +: ROB_WIDTH];

  // Next source
  logic take_refill_next;
  logic take_write_next;
  logic next_load;

  assign take_refill_next = refill_here & ~issue;
  assign take_write_next  = write_here & (issue ? count_is_two : count_is_one);
  assign next_load        = take_refill_next | take_write_next;

  logic [HALF_WIDTH-1:0] next_half_next;
  logic [1:0]            next_ready_next;
  logic                  next_valid_next;

  always_comb begin
    if (take_refill_next) begin
      next_half_next  = refill_half;
      next_ready_next = refill_ready;
    end else if (take_write_next) begin
      next_half_next  = write_half;
      next_ready_next = write_ready;
    end else begin
      next_half_next  = next_half;
      next_ready_next = next_ready | next_match;
    end
  end

  assign next_valid_next = issue ? take_write_next : (next_valid | next_load);

  // Refill of position one
  assign refill_request = issue & count_above_two;
  assign refill_slot    = head_slot + 4'd2;

  // Head and next data, each behind its own gate
  logic head_clk;
  logic next_clk;

  isu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  isu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_half <= head_half_next;
  end

  always_ff @(posedge next_clk) begin
    next_half <= next_half_next;
  end

  // Control and ready bits
  always_ff @(posedge lane_clk) begin
    if (reset || flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      count      <= '0;
      head_slot  <= '0;
      tail_slot  <= '0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= next_valid_next;
      count      <= count - {4'd0, issue} + {4'd0, write_here};
      head_slot  <= head_slot + {3'd0, issue};
      tail_slot  <= tail_slot + {3'd0, write_here};
    end
  end

  // Ready bits are qualified by the valid bits and need no reset
  always_ff @(posedge lane_clk) begin
    head_ready <= head_ready_next;
    next_ready <= next_ready_next;
  end

endmodule
