// ============================================================================
// isu_lane_oldest.sv : Oldest requesting head by the age matrix
// ============================================================================

// older[a][b] is 1 when head a is older than head b; the diagonal is unused.
module isu_lane_oldest #(
  parameter int STRANDS = 4
) (
  input  logic [STRANDS-1:0]              request,
  input  logic [STRANDS-1:0][STRANDS-1:0] older,
  output logic [STRANDS-1:0]              grant
);

  for (genvar a = 0; a < STRANDS; a++) begin : g_grant
    logic [STRANDS-1:0] beats;

    for (genvar b = 0; b < STRANDS; b++) begin : g_beats
      if (a == b) begin : g_self
        assign beats[b] = request[a];
      end else begin : g_other
        assign beats[b] = ~request[b] | older[a][b];
      end
    end

    assign grant[a] = &beats;
  end

endmodule
