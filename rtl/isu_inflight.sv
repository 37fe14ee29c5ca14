// ============================================================================
// isu_inflight.sv : Destination tags in flight and squashed tags
// ============================================================================

module isu_inflight
  import isu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            flush,
  input  logic [LANES-1:0]                issue_dest_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] issue_dest,
  input  logic [LANES-1:0]                res_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] res_tag,
  output logic [TAGS-1:0]                 squashed
);

  // --------------------------------------------------------------------------
  // Result register at the pins
  // --------------------------------------------------------------------------

  // Results arrive late in the cycle, so they are decoded one cycle later.
  // The squashed output is masked with the registered results, so it shows
  // every result up to the previous cycle, as an undelayed decode would.
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= res_tag;
  end

  // --------------------------------------------------------------------------
  // Issue and result decode
  // --------------------------------------------------------------------------

  logic [TAGS-1:0] issue_set;
  logic [TAGS-1:0] result_clear;

  always_comb begin
    issue_set    = '0;
    result_clear = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_dest_valid[lane] && (issue_dest[lane] == 8'(tag))) begin
          issue_set[tag] = 1'b1;
        end
        if (result_valid[lane] && (result_tag[lane] == 8'(tag))) begin
          result_clear[tag] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tags in flight and squashed tags
  // --------------------------------------------------------------------------

  // At a flush every tag in flight becomes squashed, including those issued
  // in the flush cycle. A result of the flush cycle is still in the result
  // register then, and clears the squashed tag through the output mask and at
  // the next edge. An issue never meets the registered result of its own tag,
  // so the issue simply wins.
  logic [TAGS-1:0] inflight_state;
  logic [TAGS-1:0] squashed_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_state <= '0;
      squashed_state <= '0;
    end else if (flush) begin
      inflight_state <= '0;
      squashed_state <= ((squashed_state | inflight_state) & ~result_clear) | issue_set;
    end else begin
      inflight_state <= (inflight_state & ~result_clear) | issue_set;
      squashed_state <= squashed_state & ~result_clear;
    end
  end

  assign squashed = squashed_state & ~result_clear;

endmodule
