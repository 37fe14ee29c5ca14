// ============================================================================
// sram_gate.f : Models and bench of the SRAM wrapper check
// ============================================================================
// The wrapper and its clock gate follow on the command line
models/fakeregfile_64x64.sv
models/ICGx2_ASAP7_75t_L.sv
models/ICGx5_ASAP7_75t_L.sv
tests/sram_gate/isu_sram_gate_tb.sv
