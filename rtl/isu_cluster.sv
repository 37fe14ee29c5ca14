// ============================================================================
// isu_cluster.sv : Four issue lanes with scoreboard and tag broadcast
// ============================================================================

module isu_cluster
  import isu_pkg::*;
#(
  parameter int CLUSTER = 0,
  parameter int STRANDS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             scan_en,
  input  logic [3:0]       lane_enable,
  output logic [3:0]       lane_drained,
  input  logic [7:0]       write_valid,
  input  logic [7:0][1:0]  write_strand,
  input  logic [7:0][127:0] write_uop,
  output logic [3:0]       report_valid,
  output logic [3:0][1:0]  report_strand,
  output logic [3:0]       remote_tag_out_valid,
  output logic [3:0][7:0]  remote_tag_out,
  input  logic [3:0]       remote_tag_in_valid,
  input  logic [3:0][7:0]  remote_tag_in,
  input  logic [3:0]       wake_valid,
  input  logic [3:0][7:0]  wake_tag,
  input  logic [159:0]     squashed,
  output logic [3:0]       iss_valid,
  output logic [3:0][127:0] iss_uop
);

  localparam int FIRST = CLUSTER * CLUSTER_LANES;

  // --------------------------------------------------------------------------
  // Wake-up registers at the pins
  // --------------------------------------------------------------------------

  // A squashed wake still reserves the result port, because the squashed
  // result returns on it; only its tag is dropped.
  logic [CLUSTER_LANES-1:0]                wake_reserve;
  logic [CLUSTER_LANES-1:0]                wake_broadcast;
  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] wake_tag_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_reserve   <= '0;
      wake_broadcast <= '0;
    end else begin
      for (int l = 0; l < CLUSTER_LANES; l++) begin
        wake_reserve[l]   <= wake_valid[l];
        wake_broadcast[l] <= wake_valid[l] & ~squashed[wake_tag[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    wake_tag_held <= wake_tag;
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                        clear_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]         clear_tag;
  logic [CLUSTER_LANES-1:0]                local_valid;
  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] local_tag;
  logic [TAGS-1:0]                         held_ready;

  for (genvar k = 0; k < LANES; k++) begin : g_clear
    assign clear_valid[k] = write_valid[k] & write_uop[k][DEST_VALID_BIT];
    assign clear_tag[k]   = write_uop[k][DEST_LSB +: TAG_WIDTH];
  end

  isu_cluster_scoreboard u_scoreboard (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .clear_valid  (clear_valid),
    .clear_tag    (clear_tag),
    .remote_valid (remote_tag_in_valid),
    .remote_tag   (remote_tag_in),
    .local_valid  (local_valid),
    .local_tag    (local_tag),
    .held_ready  (held_ready)
  );

  // --------------------------------------------------------------------------
  // Tag bus to the other cluster, registered at the source
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      remote_tag_out_valid <= '0;
    end else begin
      remote_tag_out_valid <= local_valid;
    end
  end

  always_ff @(posedge clk) begin
    remote_tag_out <= local_tag;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < CLUSTER_LANES; l++) begin : g_lane
    isu_lane #(
      .STRANDS (STRANDS)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .flush          (flush),
      .scan_en        (scan_en),
      .lane_enable    (lane_enable[l]),
      .lane_drained   (lane_drained[l]),
      .write_valid    (write_valid[FIRST + l]),
      .write_strand   (write_strand[FIRST + l]),
      .write_uop      (write_uop[FIRST + l]),
      .scoreboard     (held_ready),
      .remote_valid   (remote_tag_in_valid),
      .remote_tag     (remote_tag_in),
      .local_valid    (local_valid),
      .local_tag      (local_tag),
      .wake_reserve   (wake_reserve[l]),
      .wake_broadcast (wake_broadcast[l]),
      .wake_tag       (wake_tag_held[l]),
      .lane_tag_valid (local_valid[l]),
      .lane_tag       (local_tag[l]),
      .report_valid   (report_valid[l]),
      .report_strand  (report_strand[l]),
      .iss_valid      (iss_valid[l]),
      .iss_uop        (iss_uop[l])
    );
  end

endmodule
