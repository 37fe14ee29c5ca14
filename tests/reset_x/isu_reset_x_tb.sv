// ============================================================================
// isu_reset_x_tb.sv : Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module isu_reset_x_tb;

  localparam real CLK_PERIOD = 1.25;

  logic           clk = 1'b0;
  logic           axi_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           axi_rst_n = 1'b0;
  logic [3:0]     disp_valid;
  logic [511:0]   disp_uop;
  logic [2:0]     cred_return;
  logic [7:0]     iss_valid;
  logic [1023:0]  iss_uop;
  logic [7:0]     res_valid;
  logic [63:0]    res_tag;
  logic [511:0]   res_data;
  logic [7:0]     wake_valid;
  logic [63:0]    wake_tag;
  logic [63:0]    fwd_tag;
  logic [511:0]   fwd_data;
  logic [31:0]    fwd_mask;
  logic           flush;
  logic           s_axi_awvalid;
  logic           s_axi_awready;
  logic [11:0]    s_axi_awaddr;
  logic           s_axi_wvalid;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata;
  logic [3:0]     s_axi_wstrb;
  logic           s_axi_bvalid;
  logic           s_axi_bready;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid;
  logic           s_axi_arready;
  logic [11:0]    s_axi_araddr;
  logic           s_axi_rvalid;
  logic           s_axi_rready;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  int             failures = 0;
  int             checked_cycles = 0;
  bit             bad_input;

  helvellyn_isu dut (.*);

  // Clocks from one source, axi_clk at half rate with aligned rising edges
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // Stimulus: data inputs stay unknown, handshake inputs are driven
  initial begin
    bad_input     = $test$plusargs("bad_input");
    disp_valid    = 4'h0;
    disp_uop      = 'x;
    res_valid     = 8'h00;
    res_tag       = 'x;
    res_data      = 'x;
    wake_valid    = 8'h00;
    wake_tag      = 'x;
    flush         = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 'x;

    repeat (8) @(posedge axi_clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // A deliberate fault for the check's own test: an unknown valid input
    if (bad_input) begin
      @(posedge clk);
      res_valid = 8'hxx;
      wake_valid = 8'hxx;
    end
  end

  // Control outputs must be known from the fourth core edge after release
  always @(negedge clk) begin
    if (rst_n && dut.core_reset === 1'b0) begin
      checked_cycles++;
      if ($isunknown({iss_valid, fwd_mask, cred_return})) begin
        failures++;
        $display("X on a core control output at %0t: iss_valid=%b fwd_mask=%h cred_return=%b", $time, iss_valid, fwd_mask, cred_return);
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        failures++;
        $display("X on an AXI4-Lite control output at %0t", $time);
      end
    end
  end

  initial begin
    #(CLK_PERIOD * 300);
    if (checked_cycles < 200) begin
      $display("RESET-X FAIL: only %0d cycles checked", checked_cycles);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("RESET-X FAIL: %0d cycles with unknown control outputs", failures);
      $fatal(1);
    end
    $display("RESET-X PASS: %0d cycles checked", checked_cycles);
    $finish;
  end

endmodule
