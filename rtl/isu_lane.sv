// ============================================================================
// isu_lane.sv : Issue lane with its strands, SRAMs and select
// ============================================================================

module isu_lane
  import isu_pkg::*;
#(
  parameter int STRANDS = 4
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      flush,
  input  logic                                      scan_en,

  // Lane enable
  input  logic                                      lane_enable,
  output logic                                      lane_drained,

  // Entry at W
  input  logic                                      write_valid,
  input  logic [1:0]                                write_strand,
  input  logic [UOP_WIDTH-1:0]                      write_uop,

  // Scoreboard, remote tags and local tags of the cluster
  input  logic [TAGS-1:0]                           scoreboard,
  input  logic [CLUSTER_LANES-1:0]                  remote_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   remote_tag,
  input  logic [CLUSTER_LANES-1:0]                  local_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   local_tag,

  // Registered wake-up of this lane
  input  logic                                      wake_reserve,
  input  logic                                      wake_broadcast,
  input  logic [TAG_WIDTH-1:0]                      wake_tag,

  // Local tag slot of this lane
  output logic                                      lane_tag_valid,
  output logic [TAG_WIDTH-1:0]                      lane_tag,

  // Reports and issue
  output logic                                      report_valid,
  output logic [1:0]                                report_strand,
  output logic                                      iss_valid,
  output logic [UOP_WIDTH-1:0]                      iss_uop
);

  // A older than B when (A - B) mod 256 >= 128
  function automatic logic rob_older(input logic [ROB_WIDTH-1:0] a, input logic [ROB_WIDTH-1:0] b);
    logic [ROB_WIDTH-1:0] difference;
    difference = a - b;
    return difference[ROB_WIDTH-1];
  endfunction

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  logic                lane_clk;
  logic                lane_idle;
  logic [STRANDS-1:0]  strand_empty;
  logic                refill_valid;
  logic                read_valid;
  logic [1:0]          read_strand;

  assign lane_idle = ~lane_enable & (&strand_empty) & ~read_valid & ~iss_valid & ~write_valid;

  isu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (~lane_idle | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_drained <= 1'b0;
    end else begin
      lane_drained <= lane_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Source readiness through the scoreboard, remote and local tags
  // --------------------------------------------------------------------------

  logic [HALF_WIDTH-1:0] write_half;
  logic [1:0]            write_ready;
  logic [HALF_WIDTH-1:0] refill_half;
  logic [1:0]            refill_ready;
  logic                  refill_arrived;
  logic [STRANDS-1:0]    lookup_head;
  logic [1:0]            lookup_ready;

  logic [STRANDS-1:0]                 head_valid;
  logic [STRANDS-1:0][HALF_WIDTH-1:0] head_half;
  logic [STRANDS-1:0][1:0]            head_ready;

  assign write_half     = write_uop[HALF_WIDTH-1:0];
  assign refill_arrived = refill_valid & ~flush;

  for (genvar i = 0; i < 2; i++) begin : g_source
    localparam int LSB       = (i == 0) ? SOURCE1_LSB : SOURCE2_LSB;
    localparam int VALID_BIT = (i == 0) ? SOURCE1_VALID_BIT : SOURCE2_VALID_BIT;

    // Entry at W
    logic [TAG_WIDTH-1:0] write_source;
    logic                 write_remote_match;
    logic                 write_match;

    assign write_source = write_half[LSB +: TAG_WIDTH];

    isu_lane_tag_match u_write_remote_match (
      .source      (write_source),
      .tag_valid   (remote_valid),
      .tag         (remote_tag),
      .match       (write_remote_match)
    );

    isu_lane_tag_match u_write_match (
      .source      (write_source),
      .tag_valid   (local_valid),
      .tag         (local_tag),
      .match       (write_match)
    );

    assign write_ready[i] = ~write_half[VALID_BIT] | scoreboard[write_source] | write_remote_match | write_match;

    // Lookup, refill first
    logic [TAG_WIDTH-1:0] head_source;
    logic [TAG_WIDTH-1:0] refill_source;
    logic [TAG_WIDTH-1:0] lookup_source;
    logic                 lookup_remote_match;
    logic                 refill_match;

    always_comb begin
      head_source = '0;
      for (int s = 0; s < STRANDS; s++) begin
        head_source = head_source | ({TAG_WIDTH{lookup_head[s]}} & head_half[s][LSB +: TAG_WIDTH]);
      end
    end

    assign refill_source = refill_half[LSB +: TAG_WIDTH];
    assign lookup_source = refill_arrived ? refill_source : head_source;

    isu_lane_tag_match u_lookup_remote_match (
      .source      (lookup_source),
      .tag_valid   (remote_valid),
      .tag         (remote_tag),
      .match       (lookup_remote_match)
    );

    assign lookup_ready[i] = scoreboard[lookup_source] | lookup_remote_match;

    isu_lane_tag_match u_refill_match (
      .source      (refill_source),
      .tag_valid   (local_valid),
      .tag         (local_tag),
      .match       (refill_match)
    );

    assign refill_ready[i] = ~refill_half[VALID_BIT] | lookup_ready[i] | refill_match;
  end

  // --------------------------------------------------------------------------
  // Strands
  // --------------------------------------------------------------------------

  logic [STRANDS-1:0]                grant;
  logic [STRANDS-1:0]                refill_request;
  logic [STRANDS-1:0][ROB_WIDTH-1:0] head_rob_next;
  logic [STRANDS-1:0][3:0]           head_slot;
  logic [STRANDS-1:0][3:0]           refill_slot;
  logic [STRANDS-1:0][3:0]           tail_slot;

  for (genvar s = 0; s < STRANDS; s++) begin : g_strand
    isu_lane_strand u_strand (
      .clk            (clk),
      .lane_clk       (lane_clk),
      .reset          (reset),
      .flush          (flush),
      .scan_en        (scan_en),
      .issue          (grant[s]),
      .write_here     (write_valid & (write_strand == s)),
      .write_half     (write_half),
      .write_ready    (write_ready),
      .refill_here    (refill_arrived & (read_strand == 2'(s))),
      .refill_half    (refill_half),
      .refill_ready   (refill_ready),
      .lookup_here    (lookup_head[s]),
      .lookup_ready   (lookup_ready),
      .local_valid    (local_valid),
      .local_tag      (local_tag),
      .head_valid     (head_valid[s]),
      .head_half      (head_half[s]),
      .head_ready     (head_ready[s]),
      .head_rob_next  (head_rob_next[s]),
      .head_slot      (head_slot[s]),
      .refill_slot    (refill_slot[s]),
      .tail_slot      (tail_slot[s]),
      .refill_request (refill_request[s]),
      .empty          (strand_empty[s])
    );
  end

  // --------------------------------------------------------------------------
  // Age matrix of the heads, computed for the heads after each edge
  // --------------------------------------------------------------------------

  localparam int PAIRS = STRANDS * (STRANDS - 1) / 2;

  logic [PAIRS-1:0]                older_pair;
  logic [STRANDS-1:0][STRANDS-1:0] older;

  for (genvar a = 0; a < STRANDS; a++) begin : g_age_row
    for (genvar b = 0; b < STRANDS; b++) begin : g_age_column
      if (a < b) begin : g_stored
        localparam int PAIR = a * STRANDS - a * (a + 1) / 2 + b - a - 1;

        always_ff @(posedge lane_clk) begin
          older_pair[PAIR] <= rob_older(head_rob_next[a], head_rob_next[b]);
        end

        assign older[a][b] = older_pair[PAIR];
        assign older[b][a] = ~older_pair[PAIR];
      end else if (a == b) begin : g_diagonal
        assign older[a][b] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Select: oldest ready head
  // --------------------------------------------------------------------------

  // In the cycle the registered wake is broadcast, its result will take the
  // result port in the cycle a single-cycle micro-op selected now would use,
  // so only multi-cycle heads may be selected.
  logic [STRANDS-1:0] eligible;
  logic [STRANDS-1:0] head_waiting;

  for (genvar s = 0; s < STRANDS; s++) begin : g_eligible
    logic blocked;

    assign blocked         = flush | (wake_reserve & ~head_half[s][MULTI_CYCLE_BIT]);
    assign eligible[s]     = head_valid[s] & head_ready[s][0] & head_ready[s][1] & ~blocked;
    assign head_waiting[s] = head_valid[s] & ~(head_ready[s][0] & head_ready[s][1]);
  end

  isu_lane_oldest #(
    .STRANDS (STRANDS)
  ) u_select (
    .request (eligible),
    .older   (older),
    .grant   (grant)
  );

  isu_lane_lookup #(
    .STRANDS (STRANDS)
  ) u_lookup (
    .refill_arrived (refill_arrived),
    .head_waiting   (head_waiting),
    .older          (older),
    .lookup_head    (lookup_head)
  );

  // Selected head
  logic                  selected;
  logic [1:0]            selected_strand;
  logic [HALF_WIDTH-1:0] selected_half;
  logic [3:0]            selected_slot;
  logic [3:0]            selected_refill_slot;
  logic                  selected_refill;
  logic                  selected_broadcast;
  logic [TAG_WIDTH-1:0]  selected_tag;

  always_comb begin
    selected_strand      = '0;
    selected_half        = '0;
    selected_slot        = '0;
    selected_refill_slot = '0;
    selected_broadcast   = 1'b0;
    selected_tag         = '0;
    for (int s = 0; s < STRANDS; s++) begin
      logic broadcast;
      broadcast            = head_half[s][DEST_VALID_BIT] & ~head_half[s][MULTI_CYCLE_BIT];
      selected_strand      = selected_strand | ({2{grant[s]}} & 2'(s));
      selected_half        = selected_half | ({HALF_WIDTH{grant[s]}} & head_half[s]);
      selected_slot        = selected_slot | ({4{grant[s]}} & head_slot[s]);
      selected_refill_slot = selected_refill_slot | ({4{grant[s]}} & refill_slot[s]);
      selected_broadcast   = selected_broadcast | (grant[s] & broadcast);
      selected_tag         = selected_tag | ({TAG_WIDTH{grant[s] & broadcast}} & head_half[s][DEST_LSB +: TAG_WIDTH]);
    end
  end

  assign selected        = |grant;
  assign selected_refill = |refill_request;

  // Local tag slot: the wake tag, else the selected single-cycle destination
  assign lane_tag_valid = wake_broadcast | selected_broadcast;
  assign lane_tag       = ({TAG_WIDTH{wake_broadcast}} & wake_tag) | selected_tag;

  // --------------------------------------------------------------------------
  // SRAMs: word = strand * 16 + slot
  // --------------------------------------------------------------------------

  logic [5:0] write_address;

  always_comb begin
    write_address = '0;
    for (int s = 0; s < STRANDS; s++) begin
      if (write_strand == 2'(s)) begin
        write_address = {2'(s), tail_slot[s]};
      end
    end
  end

  isu_sram_64x64 u_tag_sram (
    .clk           (lane_clk),
    .read_enable   (selected_refill),
    .read_address  ({selected_strand, selected_refill_slot}),
    .read_data     (refill_half),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_half)
  );

  logic [HALF_WIDTH-1:0] payload_half;

  isu_sram_64x64 u_payload_sram (
    .clk           (lane_clk),
    .read_enable   (selected),
    .read_address  ({selected_strand, selected_slot}),
    .read_data     (payload_half),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_uop[UOP_WIDTH-1:HALF_WIDTH])
  );

  // A refill belongs to the strand selected in the cycle before, held in R
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= selected_refill;
    end
  end

  // --------------------------------------------------------------------------
  // R stage: tag half of the selected head, payload read in flight
  // --------------------------------------------------------------------------

  logic                  read_clk;
  logic [HALF_WIDTH-1:0] read_half;

  isu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_half   <= selected_half;
    read_strand <= selected_strand;
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= selected;
    end
  end

  // The selection of the cycle before a flush is cancelled in R, so its
  // report is withheld in the flush cycle.
  assign report_valid  = read_valid & ~flush;
  assign report_strand = read_strand;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  logic issue_load;
  logic issue_clk;

  assign issue_load = read_valid & ~flush;

  isu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_uop <= {payload_half, read_half};
  end

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue_load;
    end
  end

endmodule
