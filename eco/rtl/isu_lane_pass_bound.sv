// ============================================================================
// isu_lane_pass_bound.sv : Pass counts, block mask and lookup turn of a lane
// ============================================================================

// A waiting head is passed in a cycle in which a younger head of its lane is
// granted. At 16 passes (bit 4 of its count) the heads younger than it are
// masked from the age select until it is granted. The mask is loaded from the
// next-state counts and the next-state age order, so it binds from the cycle
// after the pass that reaches the bound, also for a head entering at that
// edge. Everything here starts from nets after the select and ends at these
// registers; only block_mask and lookup_allow, both from registers, go back.
module isu_lane_pass_bound #(
  parameter int STRANDS = 4
) (
  input  logic                            lane_clk,
  input  logic                            reset,
  input  logic                            flush,

  // Heads and age select of the lane
  input  logic [STRANDS-1:0]              grant,
  input  logic [STRANDS-1:0]              head_valid,
  input  logic [STRANDS-1:0]              head_waiting,
  input  logic [STRANDS-1:0][STRANDS-1:0] older,
  input  logic [STRANDS-1:0][STRANDS-1:0] older_next,
  input  logic                            refill_arrived,

  // Request terms of the age select and of the lookup
  output logic [STRANDS-1:0]              block_mask,
  output logic [STRANDS-1:0]              lookup_allow
);

  logic [STRANDS-1:0][4:0] pass_count;
  logic [STRANDS-1:0][4:0] pass_count_next;
  logic [STRANDS-1:0]      bound;
  logic [STRANDS-1:0]      bound_next;
  logic [STRANDS-1:0]      block_mask_next;
  logic                    lookup_turn;
  logic                    lookup_turn_next;
  logic                    block;
  logic                    block_next;

  // --------------------------------------------------------------------------
  // Pass count per strand, 0 to 16
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < STRANDS; s++) begin : g_count
    logic [STRANDS-1:0] passed_by;
    logic               passed;
    logic               clear;

    for (genvar t = 0; t < STRANDS; t++) begin : g_passed_by
      if (t == s) begin : g_self
        assign passed_by[t] = 1'b0;
      end else begin : g_other
        assign passed_by[t] = grant[t] & older[s][t];
      end
    end

    assign passed = head_waiting[s] & (|passed_by);
    assign clear  = flush | grant[s] | ~head_valid[s];

    always_comb begin
      if (clear) begin
        pass_count_next[s] = '0;
      end else if (passed & ~bound[s]) begin
        pass_count_next[s] = pass_count[s] + 5'd1;
      end else begin
        pass_count_next[s] = pass_count[s];
      end
    end

    assign bound[s]      = pass_count[s][4];
    assign bound_next[s] = pass_count_next[s][4];
  end

  // --------------------------------------------------------------------------
  // Block mask: head t is younger than a head at the bound after the edge
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < STRANDS; t++) begin : g_mask
    logic [STRANDS-1:0] behind;

    for (genvar s = 0; s < STRANDS; s++) begin : g_behind
      if (s == t) begin : g_self
        assign behind[s] = 1'b0;
      end else begin : g_other
        assign behind[s] = bound_next[s] & older_next[s][t];
      end
    end

    assign block_mask_next[t] = |behind;
  end

  // --------------------------------------------------------------------------
  // Lookup turn: set as a block begins, moved in each block cycle without a
  // refill, so the holding head and the oldest waiting head alternate
  // --------------------------------------------------------------------------

  assign block      = |bound;
  assign block_next = |bound_next;

  always_comb begin
    if (!block_next) begin
      lookup_turn_next = 1'b0;
    end else if (!block) begin
      lookup_turn_next = 1'b1;
    end else if (refill_arrived) begin
      lookup_turn_next = lookup_turn;
    end else begin
      lookup_turn_next = ~lookup_turn;
    end
  end

  // In the holding head's turn only masked heads and heads at the bound ask
  // for the lookup; a valid head that is neither is older than the holder.
  for (genvar s = 0; s < STRANDS; s++) begin : g_allow
    assign lookup_allow[s] = ~lookup_turn | block_mask[s] | bound[s];
  end

  // --------------------------------------------------------------------------
  // Registers on the lane clock
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      pass_count  <= '0;
      block_mask  <= '0;
      lookup_turn <= 1'b0;
    end else begin
      pass_count  <= pass_count_next;
      block_mask  <= block_mask_next;
      lookup_turn <= lookup_turn_next;
    end
  end

endmodule
