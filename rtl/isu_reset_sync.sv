// ============================================================================
// isu_reset_sync.sv : Reset synchronizer, active-high synchronous output
// ============================================================================

// The scan flops of the library have no asynchronous reset, so the reset is
// both asserted and released through the synchronizer. The clock must run
// while the reset input is low.
module isu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_synced;

  isu_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_async),
    .data_out (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
