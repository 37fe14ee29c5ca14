// ============================================================================
// formal_seq.v : Step counter and clock of the lane equivalence miter
// ============================================================================

// Read by Yosys's own front end (read_verilog -formal), which has the global
// clock of the formal tools; lane_miter.sv instantiates it. The clock input
// of the miter toggles in every step, rising in steps 1, 3, 5 and so on;
// first is 1 in step 0 only. With SINGLE_CLOCK (the one-clock model of
// prove_lookup_turn_single.sh, where every flip-flop takes a new value in
// every step) the clock input has no meaning and is left free.
module formal_seq (
  input            clk,
  output reg       first,
  output reg [7:0] steps
);

  initial first = 1'b1;
  initial steps = 8'd0;

  always @($global_clock) begin
    first <= 1'b0;
    if (steps != 8'd255) begin
      steps <= steps + 8'd1;
    end
  end

`ifndef SINGLE_CLOCK
  always @* begin
    assume (clk == steps[0]);
  end
`endif

endmodule
