// ============================================================================
// write_gate_by_read.sv : Faulty SRAM wrapper with the write gate on reads
// ============================================================================

// A copy of the low-power wrapper for the bench's own test: the write clock
// gate is enabled by read_enable, so writes are lost in cycles without read.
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

  logic read_clk;
  logic write_clk;

  isu_clock_gate #(
    .DRIVE (5)
  ) u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Fault: read_enable in place of write_enable
  isu_clock_gate #(
    .DRIVE (5)
  ) u_write_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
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
