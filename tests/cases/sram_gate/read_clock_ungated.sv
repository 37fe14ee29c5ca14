// ============================================================================
// read_clock_ungated.sv : Faulty SRAM wrapper with a free-running read clock
// ============================================================================

// A copy of the low-power wrapper for the bench's own test: the macro's read
// clock is the core clock, so it runs in every cycle. Read data stay right,
// because the macro reads only when enabled; only the clock edges differ.
module isu_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic write_clk;

  isu_clock_gate #(
    .DRIVE (5)
  ) u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Fault: no read clock gate
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
