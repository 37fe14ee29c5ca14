// ============================================================================
// isu_lane_lookup.sv : Owner of the lane's scoreboard lookup
// ============================================================================

// The refill always takes the lookup. Otherwise it goes to the oldest head
// with a source not yet ready. A head that waits only on a remote tag is
// therefore never served while the lane refills every cycle.
module isu_lane_lookup #(
  parameter int STRANDS = 4
) (
  input  logic                            refill_arrived,
  input  logic [STRANDS-1:0]              head_waiting,
  input  logic [STRANDS-1:0][STRANDS-1:0] older,
  output logic [STRANDS-1:0]              lookup_head
);

  logic [STRANDS-1:0] oldest_waiting;

  isu_lane_oldest #(
    .STRANDS (STRANDS)
  ) u_oldest_waiting (
    .request (head_waiting),
    .older   (older),
    .grant   (oldest_waiting)
  );

  assign lookup_head = refill_arrived ? '0 : oldest_waiting;

endmodule
