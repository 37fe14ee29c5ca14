// ============================================================================
// isu_steer_table.sv : Last-producer table of the steering unit
// ============================================================================

module isu_steer_table
  import isu_pkg::*;
#(
  parameter int READ_PORTS  = 8,
  parameter int WRITE_PORTS = 4
) (
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic                                  scan_en,
  input  logic [READ_PORTS-1:0][TAG_WIDTH-1:0]  read_tag,
  output logic [READ_PORTS-1:0]                 read_valid,
  output logic [READ_PORTS-1:0][2:0]            read_lane,
  output logic [READ_PORTS-1:0][1:0]            read_strand,
  input  logic [WRITE_PORTS-1:0]                write_enable,
  input  logic [WRITE_PORTS-1:0][TAG_WIDTH-1:0] write_tag,
  input  logic [WRITE_PORTS-1:0][2:0]           write_lane,
  input  logic [WRITE_PORTS-1:0][1:0]           write_strand
);

  logic [TAGS-1:0]      entry_valid;
  logic [TAGS-1:0][2:0] entry_lane;
  logic [TAGS-1:0][1:0] entry_strand;

  // Rows: the row clock gate is the only write enable of its flops
  for (genvar row = 0; row < TAGS; row++) begin : g_row
    logic [WRITE_PORTS-1:0] row_hit;
    logic                   row_enable;
    logic                   row_clk;
    logic [2:0]             row_lane;
    logic [1:0]             row_strand;
    logic                   valid_q;
    logic [2:0]             lane_q;
    logic [1:0]             strand_q;

    always_comb begin
      row_lane   = '0;
      row_strand = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        row_hit[port] = write_enable[port] && (write_tag[port] == TAG_WIDTH'(row));
        row_lane      = row_lane | ({3{row_hit[port]}} & write_lane[port]);
        row_strand    = row_strand | ({2{row_hit[port]}} & write_strand[port]);
      end
    end

    assign row_enable = clear | (|row_hit);

    isu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      valid_q  <= !clear;
      lane_q   <= row_lane;
      strand_q <= row_strand;
    end

    assign entry_valid[row]  = valid_q;
    assign entry_lane[row]   = lane_q;
    assign entry_strand[row] = strand_q;
  end

  // Read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    assign read_valid[port]  = entry_valid[read_tag[port]];
    assign read_lane[port]   = entry_lane[read_tag[port]];
    assign read_strand[port] = entry_strand[read_tag[port]];
  end

endmodule
