// ============================================================================
// ICGx5_ASAP7_75t_L.sv : Simulation model of the library clock gate
// ============================================================================

// Used only by the project's own simulations; sign-off simulates library
// cells from their own views.
module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
