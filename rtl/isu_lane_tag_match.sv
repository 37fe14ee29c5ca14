// ============================================================================
// isu_lane_tag_match.sv : Source tag compare against broadcast tags
// ============================================================================

module isu_lane_tag_match
  import isu_pkg::*;
(
  input  logic [TAG_WIDTH-1:0]                      source,
  input  logic [CLUSTER_LANES-1:0]                  tag_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   tag,
  output logic                                      match
);

  logic [CLUSTER_LANES-1:0] hit;

  for (genvar k = 0; k < CLUSTER_LANES; k++) begin : g_hit
    assign hit[k] = tag_valid[k] & (tag[k] == source);
  end

  assign match = |hit;

endmodule
