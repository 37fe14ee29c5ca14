// ============================================================================
// helvellyn_isu.sv : Clustered in-order issue unit, top level
// ============================================================================

module helvellyn_isu
  import isu_pkg::*;
#(
  parameter int STRANDS = 2
) (
  // Clocks and resets
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,

  // Dispatch from rename
  input  logic [3:0]     disp_valid,
  input  logic [511:0]   disp_uop,
  output logic [2:0]     cred_return,

  // Issue to the execution units
  output logic [7:0]     iss_valid,
  output logic [1023:0]  iss_uop,

  // Results and early wake-up from the execution units
  input  logic [7:0]     res_valid,
  input  logic [63:0]    res_tag,
  input  logic [511:0]   res_data,
  input  logic [7:0]     wake_valid,
  input  logic [63:0]    wake_tag,

  // Forwarded operands into the other cluster
  output logic [63:0]    fwd_tag,
  output logic [511:0]   fwd_data,
  output logic [31:0]    fwd_mask,

  // ROB flush
  input  logic           flush,

  // AXI4-Lite slave
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // Scan
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int STRAND_ID_WIDTH = 2;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic axi_reset;

  isu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  isu_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_n_async (axi_rst_n),
    .reset         (axi_reset)
  );

  // --------------------------------------------------------------------------
  // Flush distribution
  // --------------------------------------------------------------------------

  logic       flush_steer;
  logic [1:0] flush_cluster;

  isu_flush u_flush (
    .clk           (clk),
    .reset         (core_reset),
    .flush         (flush),
    .flush_steer   (flush_steer),
    .flush_cluster (flush_cluster)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite registers
  // --------------------------------------------------------------------------

  logic [7:0] lane_enable_axi;
  logic [7:0] lane_enable_core;
  logic [7:0] lane_drained;

  isu_axil u_axil (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_in_reset   (core_reset),
    .lane_drained    (lane_drained),
    .lane_enable     (lane_enable_axi)
  );

  // --------------------------------------------------------------------------
  // Dispatch buffer
  // --------------------------------------------------------------------------

  logic [DISPATCH_WIDTH-1:0]                window_valid;
  logic [DISPATCH_WIDTH-1:0][UOP_WIDTH-1:0] window_uop;
  logic [2:0]                               window_pop;

  isu_dispatch u_dispatch (
    .clk          (clk),
    .reset        (core_reset),
    .flush        (flush),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid),
    .disp_uop     (disp_uop),
    .cred_return  (cred_return),
    .window_valid (window_valid),
    .window_uop   (window_uop),
    .window_pop   (window_pop)
  );

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]                               squashed;
  logic [LANES-1:0]                              report_valid;
  logic [LANES-1:0][STRAND_ID_WIDTH-1:0]         report_strand;
  logic [LANES-1:0]                              write_valid;
  logic [LANES-1:0][STRAND_ID_WIDTH-1:0]         write_strand;
  logic [LANES-1:0][UOP_WIDTH-1:0]               write_uop;
  logic [LANES-1:0][1:0]                         write_remote;

  isu_steer #(
    .STRANDS (STRANDS)
  ) u_steer (
    .clk              (clk),
    .reset            (core_reset),
    .flush            (flush_steer),
    .scan_en          (scan_en),
    .window_valid     (window_valid),
    .window_uop       (window_uop),
    .window_pop       (window_pop),
    .lane_enable_axi  (lane_enable_axi),
    .lane_enable_core (lane_enable_core),
    .squashed         (squashed),
    .report_valid     (report_valid),
    .report_strand    (report_strand),
    .write_valid      (write_valid),
    .write_strand     (write_strand),
    .write_uop        (write_uop),
    .write_remote     (write_remote)
  );

  // --------------------------------------------------------------------------
  // Clusters
  // --------------------------------------------------------------------------

  logic [CLUSTERS-1:0][CLUSTER_LANES-1:0]                remote_tag_valid;
  logic [CLUSTERS-1:0][CLUSTER_LANES-1:0][TAG_WIDTH-1:0] remote_tag;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    localparam int FIRST = c * CLUSTER_LANES;

    logic [CLUSTER_LANES-1:0]                 cluster_wake_valid;
    logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]  cluster_wake_tag;
    logic [CLUSTER_LANES-1:0]                 cluster_iss_valid;
    logic [CLUSTER_LANES-1:0][UOP_WIDTH-1:0]  cluster_iss_uop;

    for (genvar l = 0; l < CLUSTER_LANES; l++) begin : g_lane_ports
      assign cluster_wake_valid[l]                = wake_valid[FIRST + l];
      assign cluster_wake_tag[l]                  = wake_tag[(FIRST + l) * TAG_WIDTH +: TAG_WIDTH];
      assign iss_valid[FIRST + l]                 = cluster_iss_valid[l];
      assign iss_uop[(FIRST + l) * UOP_WIDTH +: UOP_WIDTH] = cluster_iss_uop[l];
    end

    isu_cluster #(
      .CLUSTER (c),
      .STRANDS (STRANDS)
    ) u_cluster (
      .clk                  (clk),
      .reset                (core_reset),
      .flush                (flush_cluster[c]),
      .scan_en              (scan_en),
      .lane_enable          (lane_enable_core[FIRST +: CLUSTER_LANES]),
      .lane_drained         (lane_drained[FIRST +: CLUSTER_LANES]),
      .write_valid          (write_valid),
      .write_strand         (write_strand),
      .write_uop            (write_uop),
      .report_valid         (report_valid[FIRST +: CLUSTER_LANES]),
      .report_strand        (report_strand[FIRST +: CLUSTER_LANES]),
      .remote_tag_out_valid (remote_tag_valid[c]),
      .remote_tag_out       (remote_tag[c]),
      .remote_tag_in_valid  (remote_tag_valid[CLUSTERS - 1 - c]),
      .remote_tag_in        (remote_tag[CLUSTERS - 1 - c]),
      .wake_valid           (cluster_wake_valid),
      .wake_tag             (cluster_wake_tag),
      .squashed             (squashed),
      .iss_valid            (cluster_iss_valid),
      .iss_uop              (cluster_iss_uop)
    );
  end

  // --------------------------------------------------------------------------
  // Inter-cluster queues: source cluster c feeds forwarding slots of its lanes
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    localparam int FIRST = c * CLUSTER_LANES;

    logic [CLUSTER_LANES-1:0]                 queue_res_valid;
    logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]  queue_res_tag;
    logic [CLUSTER_LANES-1:0][DATA_WIDTH-1:0] queue_res_data;
    logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]  queue_fwd_tag;
    logic [CLUSTER_LANES-1:0][DATA_WIDTH-1:0] queue_fwd_data;
    logic [CLUSTER_LANES-1:0][3:0]            queue_fwd_mask;

    logic [CLUSTER_LANES-1:0]                 queue_issue_valid;
    logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]  queue_issue_tag;
    logic [CLUSTER_LANES-1:0]                 queue_wake_valid;
    logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]  queue_wake_tag;

    for (genvar l = 0; l < CLUSTER_LANES; l++) begin : g_slot_ports
      localparam int ISSUE_LSB = (FIRST + l) * UOP_WIDTH;

      assign queue_issue_valid[l] = iss_valid[FIRST + l] & iss_uop[ISSUE_LSB + DEST_VALID_BIT] & ~iss_uop[ISSUE_LSB + MULTI_CYCLE_BIT];
      assign queue_issue_tag[l]   = iss_uop[ISSUE_LSB + DEST_LSB +: TAG_WIDTH];
      assign queue_wake_valid[l]  = wake_valid[FIRST + l];
      assign queue_wake_tag[l]    = wake_tag[(FIRST + l) * TAG_WIDTH +: TAG_WIDTH];
      assign queue_res_valid[l] = res_valid[FIRST + l];
      assign queue_res_tag[l]   = res_tag[(FIRST + l) * TAG_WIDTH +: TAG_WIDTH];
      assign queue_res_data[l]  = res_data[(FIRST + l) * DATA_WIDTH +: DATA_WIDTH];
      assign fwd_tag[(FIRST + l) * TAG_WIDTH +: TAG_WIDTH]    = queue_fwd_tag[l];
      assign fwd_data[(FIRST + l) * DATA_WIDTH +: DATA_WIDTH] = queue_fwd_data[l];
      assign fwd_mask[(FIRST + l) * 4 +: 4]                   = queue_fwd_mask[l];
    end

    isu_xq #(
      .SOURCE_CLUSTER (c)
    ) u_xq (
      .clk                (clk),
      .reset              (core_reset),
      .flush              (flush_cluster[CLUSTERS - 1 - c]),
      .scan_en            (scan_en),
      .res_valid          (queue_res_valid),
      .res_tag            (queue_res_tag),
      .res_data           (queue_res_data),
      .issue_result_valid (queue_issue_valid),
      .issue_result_tag   (queue_issue_tag),
      .wake_valid         (queue_wake_valid),
      .wake_tag           (queue_wake_tag),
      .squashed           (squashed),
      .write_valid        (write_valid),
      .write_uop          (write_uop),
      .write_remote       (write_remote),
      .fwd_tag            (queue_fwd_tag),
      .fwd_data           (queue_fwd_data),
      .fwd_mask           (queue_fwd_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Tags in flight and squashed tags
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                issue_dest_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] issue_dest;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_issue_dest
    assign issue_dest_valid[l] = iss_valid[l] & iss_uop[l * UOP_WIDTH + DEST_VALID_BIT];
    assign issue_dest[l]       = iss_uop[l * UOP_WIDTH + DEST_LSB +: TAG_WIDTH];
    assign result_tag[l]       = res_tag[l * TAG_WIDTH +: TAG_WIDTH];
  end

  isu_inflight u_inflight (
    .clk              (clk),
    .reset            (core_reset),
    .flush            (flush_cluster[0]),
    .issue_dest_valid (issue_dest_valid),
    .issue_dest       (issue_dest),
    .res_valid        (res_valid),
    .res_tag          (result_tag),
    .squashed         (squashed)
  );

  // --------------------------------------------------------------------------
  // Scan: chains are stitched after placement
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
