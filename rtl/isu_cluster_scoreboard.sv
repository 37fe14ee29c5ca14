// ============================================================================
// isu_cluster_scoreboard.sv : Ready bit per tag for one cluster
// ============================================================================

// Readers get the value after this edge's writes. The held bits less the
// clears at W come out as one vector; each reader adds its own compares
// against the remote and local tags, which arrive late in the cycle. A set
// and a clear of one tag at one edge cannot happen in operation (a placed
// producer's new tag cannot be broadcast before its select), and the set
// wins.
module isu_cluster_scoreboard
  import isu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      flush,

  // Destinations placed at W, all lanes
  input  logic [LANES-1:0]                          clear_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]           clear_tag,

  // Tags of the other cluster
  input  logic [CLUSTER_LANES-1:0]                  remote_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   remote_tag,

  // Tags of this cluster
  input  logic [CLUSTER_LANES-1:0]                  local_valid,
  input  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0]   local_tag,

  output logic [TAGS-1:0]                           held_ready
);

  logic [TAGS-1:0] ready;
  logic [TAGS-1:0] cleared;
  logic [TAGS-1:0] remote_set;
  logic [TAGS-1:0] local_set;

  always_comb begin
    cleared    = '0;
    remote_set = '0;
    local_set  = '0;
    for (int t = 0; t < TAGS; t++) begin
      for (int k = 0; k < LANES; k++) begin
        cleared[t] = cleared[t] | (clear_valid[k] & (clear_tag[k] == TAG_WIDTH'(t)));
      end
      for (int k = 0; k < CLUSTER_LANES; k++) begin
        remote_set[t] = remote_set[t] | (remote_valid[k] & (remote_tag[k] == TAG_WIDTH'(t)));
        local_set[t]  = local_set[t] | (local_valid[k] & (local_tag[k] == TAG_WIDTH'(t)));
      end
    end
  end

  assign held_ready = ready & ~cleared;

  // All ready after reset and at a flush
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      ready <= '1;
    end else begin
      ready <= held_ready | remote_set | local_set;
    end
  end

endmodule
