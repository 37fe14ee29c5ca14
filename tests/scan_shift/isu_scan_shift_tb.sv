// ============================================================================
// isu_scan_shift_tb.sv : Shift of random patterns through all scan chains
// ============================================================================

`timescale 1ns/1ps

module isu_scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  CYCLES       = 3000;
  localparam int  LONGEST      = 2400;
  localparam real TESTER_CYCLE = 10.0;

  logic           tester_clk = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic [7:0]     iss_valid;
  logic [1023:0]  iss_uop;
  logic [2:0]     cred_return;
  logic [63:0]    fwd_tag;
  logic [511:0]   fwd_data;
  logic [31:0]    fwd_mask;
  logic           s_axi_awready;
  logic           s_axi_wready;
  logic           s_axi_bvalid;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arready;
  logic           s_axi_rvalid;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;

  bit             pattern [CHAINS][CYCLES];
  logic           response [CHAINS][CYCLES];
  int             failures = 0;

  // Both clock ports carry the tester clock in shift
  always #(TESTER_CYCLE / 2.0) tester_clk = ~tester_clk;

  helvellyn_isu dut (
    .clk           (tester_clk),
    .axi_clk       (tester_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .disp_valid    (4'h0),
    .disp_uop      ('0),
    .cred_return   (cred_return),
    .iss_valid     (iss_valid),
    .iss_uop       (iss_uop),
    .res_valid     (8'h00),
    .res_tag       ('0),
    .res_data      ('0),
    .wake_valid    (8'h00),
    .wake_tag      ('0),
    .fwd_tag       (fwd_tag),
    .fwd_data      (fwd_data),
    .fwd_mask      (fwd_mask),
    .flush         (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Patterns in, responses sampled just before each tester edge
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]           = pattern[chain][cycle];
        response[chain][cycle]   = scan_out[chain];
      end
    end
    analyse();
    $finish;
  end

  // Each chain must return its pattern after a fixed number of edges, with
  // one polarity throughout
  task automatic analyse();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_length = 0;
      int found_polarity = 0;
      for (int length = 1; length <= LONGEST && found_length == 0; length++) begin
        for (int polarity = 0; polarity < 2 && found_length == 0; polarity++) begin
          bit match = 1'b1;
          for (int cycle = length; cycle < CYCLES && match; cycle++) begin
            if (response[chain][cycle] !== (pattern[chain][cycle - length] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found_length   = length;
            found_polarity = polarity;
          end
        end
      end
      if (found_length == 0) begin
        failures++;
        $display("CHAIN %0d LENGTH none", chain);
      end else begin
        $display("CHAIN %0d LENGTH %0d POLARITY %0d", chain, found_length, found_polarity);
      end
    end
    if (failures != 0) begin
      $display("SCAN-SHIFT FAIL: %0d chains do not shift", failures);
    end else begin
      $display("SCAN-SHIFT PASS: %0d chains shift", CHAINS);
    end
  endtask

endmodule
