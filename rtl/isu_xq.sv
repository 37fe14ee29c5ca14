// ============================================================================
// isu_xq.sv : Inter-cluster queue and consumer mask table
// ============================================================================

module isu_xq
  import isu_pkg::*;
#(
  parameter int SOURCE_CLUSTER = 0
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       flush,
  input  logic                                       scan_en,
  input  logic [CLUSTER_LANES-1:0]                   res_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]    res_tag,
  input  logic [CLUSTER_LANES-1:0][DATA_WIDTH-1:0]   res_data,
  input  logic [CLUSTER_LANES-1:0]                   issue_result_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]    issue_result_tag,
  input  logic [CLUSTER_LANES-1:0]                   wake_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]    wake_tag,
  input  logic [TAGS-1:0]                            squashed,
  input  logic [LANES-1:0]                           write_valid,
  input  logic [LANES-1:0][UOP_WIDTH-1:0]            write_uop,
  input  logic [LANES-1:0][1:0]                      write_remote,
  output logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]    fwd_tag,
  output logic [CLUSTER_LANES-1:0][DATA_WIDTH-1:0]   fwd_data,
  output logic [CLUSTER_LANES-1:0][CLUSTER_LANES-1:0] fwd_mask
);

  localparam int CONSUMER_FIRST = (CLUSTERS - 1 - SOURCE_CLUSTER) * CLUSTER_LANES;
  localparam int GROUP_ROWS     = 8;
  localparam int GROUPS         = TAGS / GROUP_ROWS;
  localparam int SET_REQUESTS   = CLUSTER_LANES * 2;

  // --------------------------------------------------------------------------
  // Mask requests from the W registers
  // --------------------------------------------------------------------------

  // A consumer placed in the other cluster sets its lane's bit in the row of
  // each source whose producer is in this cluster.
  logic [SET_REQUESTS-1:0]                set_valid;
  logic [SET_REQUESTS-1:0][TAG_WIDTH-1:0] set_tag;
  logic [SET_REQUESTS-1:0][1:0]           set_lane;

  for (genvar lane = 0; lane < CLUSTER_LANES; lane++) begin : g_set
    for (genvar source = 0; source < 2; source++) begin : g_source
      localparam int REQUEST = lane * 2 + source;

      assign set_valid[REQUEST] = write_valid[CONSUMER_FIRST + lane] && write_remote[CONSUMER_FIRST + lane][source];
      assign set_tag[REQUEST]   = write_uop[CONSUMER_FIRST + lane][SOURCE1_LSB + source * TAG_WIDTH +: TAG_WIDTH];
      assign set_lane[REQUEST]  = 2'(lane);
    end
  end

  // A producer placed in any lane clears the row of its destination
  logic [LANES-1:0]                clear_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] clear_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clear
    assign clear_valid[lane] = write_valid[lane] && write_uop[lane][DEST_VALID_BIT];
    assign clear_tag[lane]   = write_uop[lane][DEST_LSB +: TAG_WIDTH];
  end

  // --------------------------------------------------------------------------
  // Mask table, one clock gate per row group
  // --------------------------------------------------------------------------

  logic [TAGS-1:0][CLUSTER_LANES-1:0] mask;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                                     group_enable;
    logic                                     group_clock;
    logic [GROUP_ROWS-1:0][CLUSTER_LANES-1:0] group_mask;

    always_comb begin
      group_enable = reset || flush;
      for (int request = 0; request < SET_REQUESTS; request++) begin
        if (set_valid[request] && (set_tag[request][TAG_WIDTH-1:3] == 5'(group))) begin
          group_enable = 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (clear_valid[lane] && (clear_tag[lane][TAG_WIDTH-1:3] == 5'(group))) begin
          group_enable = 1'b1;
        end
      end
    end

    isu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_row
      localparam int TAG = group * GROUP_ROWS + row;

      logic [CLUSTER_LANES-1:0] row_set;
      logic                     row_clear;

      always_comb begin
        row_set   = '0;
        row_clear = 1'b0;
        for (int request = 0; request < SET_REQUESTS; request++) begin
          if (set_valid[request] && (set_tag[request] == 8'(TAG))) begin
            row_set[set_lane[request]] = 1'b1;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (clear_valid[lane] && (clear_tag[lane] == 8'(TAG))) begin
            row_clear = 1'b1;
          end
        end
      end

      // A set and a clear of one tag at one edge: the set wins, because the
      // consumer belongs to the producer placed in the same cycle.
      always_ff @(posedge group_clock) begin
        if (reset || flush) begin
          group_mask[row] <= '0;
        end else if (row_clear) begin
          group_mask[row] <= row_set;
        end else begin
          group_mask[row] <= group_mask[row] | row_set;
        end
      end

      assign mask[TAG] = group_mask[row];
    end
  end

  // --------------------------------------------------------------------------
  // Mask read one cycle ahead of the result
  // --------------------------------------------------------------------------

  // The result of cycle r arrives too late for a 160-entry read, so the mask
  // and the squashed bit are read in cycle r-1 for the result that the lane
  // owes in cycle r: a single-cycle micro-op on iss_* in r-1, or a multi-cycle
  // one whose wake-up came in r-4. The result-port reservation makes these
  // exclusive. A consumer placed at W in r-1 is missed, but it issues in r+2
  // or later and reads the register file.
  localparam int WAKE_LEAD = 3;

  for (genvar slot = 0; slot < CLUSTER_LANES; slot++) begin : g_slot
    logic [WAKE_LEAD-1:0]                wake_pipe_valid;
    logic [WAKE_LEAD-1:0][TAG_WIDTH-1:0] wake_pipe_tag;
    logic                                due_valid;
    logic [TAG_WIDTH-1:0]                due_tag;
    logic                                due_squashed;
    logic [CLUSTER_LANES-1:0]            due_mask;
    logic [CLUSTER_LANES-1:0]            ahead_mask;
    logic                                after_flush;
    logic                                slot_clock;
    logic [TAG_WIDTH-1:0]                slot_tag;
    logic [DATA_WIDTH-1:0]               slot_data;

    // Wake-up delay to the cycle before its result
    always_ff @(posedge clk) begin
      if (reset) begin
        wake_pipe_valid <= '0;
      end else begin
        wake_pipe_valid <= {wake_pipe_valid[WAKE_LEAD-2:0], wake_valid[slot]};
      end
    end

    always_ff @(posedge clk) begin
      wake_pipe_tag <= {wake_pipe_tag[WAKE_LEAD-2:0], wake_tag[slot]};
    end

    // Result owed in the next cycle
    assign due_valid    = issue_result_valid[slot] || wake_pipe_valid[WAKE_LEAD-1];
    assign due_tag      = issue_result_valid[slot] ? issue_result_tag[slot] : wake_pipe_tag[WAKE_LEAD-1];
    assign due_squashed = squashed[due_tag];
    assign due_mask     = mask[due_tag];

    always_ff @(posedge clk) begin
      if (reset || flush || !due_valid || due_squashed) begin
        ahead_mask <= '0;
      end else begin
        ahead_mask <= due_mask;
      end
    end

    // Results in the cycle after the flush copy are all squashed, though the
    // squashed vector read ahead in the flush cycle does not show it yet.
    always_ff @(posedge clk) begin
      if (reset) begin
        after_flush <= 1'b0;
      end else begin
        after_flush <= flush;
      end
    end

    // Queue register
    always_ff @(posedge clk) begin
      if (reset || flush || after_flush || !res_valid[slot]) begin
        fwd_mask[slot] <= '0;
      end else begin
        fwd_mask[slot] <= ahead_mask;
      end
    end

    isu_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_tag  <= res_tag[slot];
      slot_data <= res_data[slot];
    end

    assign fwd_tag[slot]  = slot_tag;
    assign fwd_data[slot] = slot_data;
  end

endmodule
