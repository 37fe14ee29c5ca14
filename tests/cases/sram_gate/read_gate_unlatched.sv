// ============================================================================
// read_gate_unlatched.sv : Faulty SRAM wrapper with an AND gate on reads
// ============================================================================

// A copy of the low-power wrapper for the bench's own test: the read clock is
// gated by an AND without the cell's latch, so an enable that rises while the
// clock is high makes an extra read clock edge.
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

  // Fault: no latch on the read enable
  assign read_clk = clk & (read_enable | test_enable);

  isu_clock_gate #(
    .DRIVE (5)
  ) u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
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
