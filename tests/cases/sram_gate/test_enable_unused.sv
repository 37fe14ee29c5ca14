// ============================================================================
// test_enable_unused.sv : Faulty SRAM wrapper whose gates ignore test_enable
// ============================================================================

// A copy of the low-power wrapper for the bench's own test: both gates have
// their test input tied low, so scan shift leaves the macro clocks stopped.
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

  // Fault: test inputs tied low
  isu_clock_gate #(
    .DRIVE (5)
  ) u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  isu_clock_gate #(
    .DRIVE (5)
  ) u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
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
