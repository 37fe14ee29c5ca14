// ============================================================================
// isu_axil.sv : AXI4-Lite lane enable and status registers
// ============================================================================

module isu_axil
  import isu_pkg::*;
(
  input  logic             axi_clk,
  input  logic             axi_reset,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  input  logic             core_in_reset,
  input  logic [LANES-1:0] lane_drained,
  output logic [LANES-1:0] lane_enable
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Handshake outputs
  // --------------------------------------------------------------------------

  // The synchronous reset clears these registers only at the end of the first
  // reset cycle, so each output is also masked by the reset, which is itself
  // a register output: no handshake completes while the reset is high.
  logic awready_register;
  logic wready_register;
  logic bvalid_register;
  logic arready_register;
  logic rvalid_register;

  assign s_axi_awready = awready_register && !axi_reset;
  assign s_axi_wready  = wready_register && !axi_reset;
  assign s_axi_bvalid  = bvalid_register && !axi_reset;
  assign s_axi_arready = arready_register && !axi_reset;
  assign s_axi_rvalid  = rvalid_register && !axi_reset;

  // --------------------------------------------------------------------------
  // Write address and data, held until both have arrived
  // --------------------------------------------------------------------------

  logic             address_taken;
  logic             data_taken;
  logic             address_held;
  logic             data_held;
  logic             held_lane_enable_hit;
  logic [LANES-1:0] held_data;
  logic             held_strobe;

  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken    = s_axi_wvalid && s_axi_wready;

  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      held_lane_enable_hit <= (s_axi_awaddr[11:2] == LANE_EN_ADDRESS[11:2]);
    end
    if (data_taken) begin
      held_data   <= s_axi_wdata[LANES-1:0];
      held_strobe <= s_axi_wstrb[0];
    end
  end

  // --------------------------------------------------------------------------
  // Write execution
  // --------------------------------------------------------------------------

  // The write is done at the edge where the later of address and data is
  // taken, which is also the edge that raises bvalid.
  logic             write_address_ready;
  logic             write_data_ready;
  logic             write_now;
  logic             write_lane_enable_hit;
  logic [LANES-1:0] write_data;
  logic             write_strobe;
  logic             write_refused;
  logic             write_changes;

  assign write_address_ready   = address_held || address_taken;
  assign write_data_ready      = data_held || data_taken;
  assign write_now             = write_address_ready && write_data_ready;
  assign write_lane_enable_hit = address_held ? held_lane_enable_hit : (s_axi_awaddr[11:2] == LANE_EN_ADDRESS[11:2]);
  assign write_data            = data_held ? held_data : s_axi_wdata[LANES-1:0];
  assign write_strobe          = data_held ? held_strobe : s_axi_wstrb[0];
  assign write_refused         = !write_lane_enable_hit || (write_strobe && (write_data == '0));
  assign write_changes         = write_lane_enable_hit && write_strobe && (write_data != '0);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      awready_register <= 1'b0;
      wready_register  <= 1'b0;
      bvalid_register  <= 1'b0;
      s_axi_bresp   <= RESPONSE_OKAY;
      lane_enable   <= '1;
    end else if (write_now) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      awready_register <= 1'b0;
      wready_register  <= 1'b0;
      bvalid_register  <= 1'b1;
      s_axi_bresp   <= write_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
      if (write_changes) begin
        lane_enable <= write_data;
      end
    end else if (bvalid_register) begin
      if (s_axi_bready) begin
        bvalid_register  <= 1'b0;
        awready_register <= 1'b1;
        wready_register  <= 1'b1;
      end
    end else begin
      address_held  <= write_address_ready;
      data_held     <= write_data_ready;
      awready_register <= !write_address_ready;
      wready_register  <= !write_data_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // STATUS samples core-domain registers directly: the two clocks come from
  // one source with aligned edges, so this is a single-cycle path.
  logic            read_taken;
  logic [9:0]      read_word;
  logic [31:0]     read_value;
  logic            read_mapped;

  assign read_taken = s_axi_arvalid && s_axi_arready;
  assign read_word  = s_axi_araddr[11:2];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (read_word == LANE_EN_ADDRESS[11:2]) begin
      read_value[LANES-1:0] = lane_enable;
    end else if (read_word == STATUS_ADDRESS[11:2]) begin
      read_value[0]    = core_in_reset;
      read_value[15:8] = lane_drained;
    end else if (read_word == ID_ADDRESS[11:2]) begin
      read_value = ID_VALUE;
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      arready_register <= 1'b0;
      rvalid_register  <= 1'b0;
      s_axi_rresp   <= RESPONSE_OKAY;
    end else if (read_taken) begin
      arready_register <= 1'b0;
      rvalid_register  <= 1'b1;
      s_axi_rresp   <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (rvalid_register) begin
      if (s_axi_rready) begin
        rvalid_register  <= 1'b0;
        arready_register <= 1'b1;
      end
    end else begin
      arready_register <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
