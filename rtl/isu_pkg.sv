// ============================================================================
// isu_pkg.sv : Sizes and micro-op fields of the issue unit
// ============================================================================

package isu_pkg;

  // Sizes
  localparam int LANES             = 8;
  localparam int CLUSTERS          = 2;
  localparam int CLUSTER_LANES     = 4;
  localparam int DISPATCH_WIDTH    = 4;
  localparam int STRAND_ENTRIES    = 16;
  localparam int TAGS              = 160;
  localparam int TAG_WIDTH         = 8;
  localparam int ROB_WIDTH         = 8;
  localparam int UOP_WIDTH         = 128;
  localparam int HALF_WIDTH        = 64;
  localparam int DATA_WIDTH        = 64;
  localparam int CREDITS           = 24;
  localparam int CREDIT_DELAY      = 16;

  // Micro-op fields, tag half (bits 63:0, kept in the tag SRAM and the head flops)
  localparam int DEST_LSB          = 0;
  localparam int SOURCE1_LSB       = 8;
  localparam int SOURCE2_LSB       = 16;
  localparam int DEST_VALID_BIT    = 24;
  localparam int SOURCE1_VALID_BIT = 25;
  localparam int SOURCE2_VALID_BIT = 26;
  localparam int MULTI_CYCLE_BIT   = 27;
  localparam int ROB_LSB           = 28;
  localparam int CONTROL_LOW_LSB   = 36;

  // Micro-op fields, payload half (bits 127:64, kept in the payload SRAM)
  localparam int CONTROL_HIGH_LSB  = 64;
  localparam int IMMEDIATE_LSB     = 96;

  // AXI4-Lite register map
  localparam logic [11:0] LANE_EN_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h004;
  localparam logic [11:0] ID_ADDRESS      = 12'h008;
  localparam logic [31:0] ID_VALUE        = 32'h4953_5501;

endpackage
