// ============================================================================
// isu_flush.sv : Flush registers at the west edge and per cluster
// ============================================================================

module isu_flush
  import isu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                flush,
  output logic                flush_steer,
  output logic [CLUSTERS-1:0] flush_cluster
);

  // West edge register
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_steer <= 1'b0;
    end else begin
      flush_steer <= flush;
    end
  end

  // One register beside each cluster
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    always_ff @(posedge clk) begin
      if (reset) begin
        flush_cluster[c] <= 1'b0;
      end else begin
        flush_cluster[c] <= flush_steer;
      end
    end
  end

endmodule
