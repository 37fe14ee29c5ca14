// ============================================================================
// formal_seq_stub.sv : Port list of formal_seq for the SystemVerilog reader
// ============================================================================

// An empty module that read_slang takes as a black box; formal_seq.v then
// replaces it (read_verilog -overwrite).
module formal_seq (
  input  logic       clk,
  output logic       first,
  output logic [7:0] steps
);
endmodule
