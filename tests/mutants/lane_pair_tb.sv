// ============================================================================
// lane_pair_tb.sv : One lane with and without a pass-bound mutant, same inputs
// ============================================================================

// Two lanes run side by side on the same inputs: isu_lane from the clean
// sources and isu_lane_mut, a renamed copy of the lane whose pass bound
// carries a mutant. Every output is compared in every cycle; the bench
// prints the first cycle in which they part, or that none did, and exits 0
// in both cases: the caller reads the line. +case= picks the stimulus:
//   older_entry  (2 strands or more) one head is driven to the pass bound,
//                then a head with an older ROB index enters the other
//                strand: the lane's ports allow it, a program-ordered
//                dispatch does not
//   held_older   (3 strands or more) program order kept: the holding head
//                reaches the bound while an older head of another strand,
//                not at the bound, waits for ever; the holding head's
//                operand then becomes ready in the scoreboard
`timescale 1ns / 1ps

module lane_pair_tb;

  import isu_pkg::*;

  parameter int STRANDS = 2;

  logic                                    clk = 1'b0;
  logic                                    reset;
  logic                                    flush;
  logic                                    lane_enable;
  logic                                    write_valid;
  logic [1:0]                              write_strand;
  logic [UOP_WIDTH-1:0]                    write_uop;
  logic [TAGS-1:0]                         scoreboard;
  logic [CLUSTER_LANES-1:0]                remote_valid;
  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] remote_tag;
  logic [CLUSTER_LANES-1:0]                local_valid;
  logic [CLUSTER_LANES-1:0][TAG_WIDTH-1:0] local_tag;

  // Outputs of the clean lane (index 0) and the mutant (index 1)
  logic [1:0]                 lane_drained;
  logic [1:0]                 lane_tag_valid;
  logic [1:0][TAG_WIDTH-1:0]  lane_tag;
  logic [1:0]                 report_valid;
  logic [1:0][1:0]            report_strand;
  logic [1:0]                 iss_valid;
  logic [1:0][UOP_WIDTH-1:0]  iss_uop;

  always #0.625 clk = ~clk;

  isu_lane #(
    .STRANDS (STRANDS)
  ) u_clean (
    .clk            (clk),
    .reset          (reset),
    .flush          (flush),
    .scan_en        (1'b0),
    .lane_enable    (lane_enable),
    .lane_drained   (lane_drained[0]),
    .write_valid    (write_valid),
    .write_strand   (write_strand),
    .write_uop      (write_uop),
    .scoreboard     (scoreboard),
    .remote_valid   (remote_valid),
    .remote_tag     (remote_tag),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .wake_reserve   (1'b0),
    .wake_broadcast (1'b0),
    .wake_tag       ('0),
    .lane_tag_valid (lane_tag_valid[0]),
    .lane_tag       (lane_tag[0]),
    .report_valid   (report_valid[0]),
    .report_strand  (report_strand[0]),
    .iss_valid      (iss_valid[0]),
    .iss_uop        (iss_uop[0])
  );

  isu_lane_mut #(
    .STRANDS (STRANDS)
  ) u_mutant (
    .clk            (clk),
    .reset          (reset),
    .flush          (flush),
    .scan_en        (1'b0),
    .lane_enable    (lane_enable),
    .lane_drained   (lane_drained[1]),
    .write_valid    (write_valid),
    .write_strand   (write_strand),
    .write_uop      (write_uop),
    .scoreboard     (scoreboard),
    .remote_valid   (remote_valid),
    .remote_tag     (remote_tag),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .wake_reserve   (1'b0),
    .wake_broadcast (1'b0),
    .wake_tag       ('0),
    .lane_tag_valid (lane_tag_valid[1]),
    .lane_tag       (lane_tag[1]),
    .report_valid   (report_valid[1]),
    .report_strand  (report_strand[1]),
    .iss_valid      (iss_valid[1]),
    .iss_uop        (iss_uop[1])
  );

  // A micro-op: multi-cycle, no destination, source 1 on tag source when
  // waits is set, ROB number rob
  function automatic logic [UOP_WIDTH-1:0] uop(input int rob, input bit waits, input int source, input int serial);
    logic [UOP_WIDTH-1:0] value;
    value                                     = '0;
    value[MULTI_CYCLE_BIT]                    = 1'b1;
    value[SOURCE1_VALID_BIT]                  = waits;
    value[SOURCE1_LSB +: TAG_WIDTH]           = TAG_WIDTH'(source);
    value[ROB_LSB +: ROB_WIDTH]               = ROB_WIDTH'(rob);
    value[CONTROL_HIGH_LSB +: 32]             = 32'(serial);
    return value;
  endfunction

  int  cycle = 0;
  int  first_difference = -1;
  int  issued [2][$];

  // Outputs are compared just before each rising edge
  always @(negedge clk) begin
    if (!reset) begin
      if ({lane_drained[0], lane_tag_valid[0], lane_tag[0], report_valid[0], report_strand[0], iss_valid[0]} !==
          {lane_drained[1], lane_tag_valid[1], lane_tag[1], report_valid[1], report_strand[1], iss_valid[1]} ||
          (iss_valid[0] && iss_uop[0] !== iss_uop[1])) begin
        if (first_difference < 0) begin
          first_difference = cycle;
          $display("cycle %0d: outputs differ: clean iss_valid %b report_valid %b, mutant iss_valid %b report_valid %b",
                   cycle, iss_valid[0], report_valid[0], iss_valid[1], report_valid[1]);
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (iss_valid[i]) begin
          issued[i].push_back(int'(iss_uop[i][CONTROL_HIGH_LSB +: 32]));
        end
      end
    end
  end

`ifdef LANE_PAIR_TRACE
  // Per cycle: heads, grants, age, pass counts and lookup of both lanes
  always @(negedge clk) begin
    $display("cycle %0d clean: valid %b waiting %b grant %b older01 %b passes %0d/%0d mask %b turn %b allow %b lookup %b | mutant: grant %b turn %b allow %b lookup %b",
             cycle, u_clean.head_valid, u_clean.head_waiting, u_clean.grant, u_clean.older[0][1],
             u_clean.u_pass_bound.pass_count[0], u_clean.u_pass_bound.pass_count[1], u_clean.block_mask,
             u_clean.u_pass_bound.lookup_turn, u_clean.lookup_allow, u_clean.lookup_head,
             u_mutant.grant, u_mutant.u_pass_bound.lookup_turn, u_mutant.lookup_allow, u_mutant.lookup_head);
  end
`endif

  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  task automatic case_older_entry();
    // Head H (serial 1, ROB 100) in strand 0, waiting on tag 5
    write_valid  = 1'b1;
    write_strand = 2'd0;
    write_uop    = uop(100, 1'b1, 5, 1);
    step();

    // Sixteen younger ready micro-ops in strand 1 issue past H, one a
    // cycle, so that H reaches the bound
    for (int k = 0; k < 16; k++) begin
      write_strand = 2'd1;
      write_uop    = uop(101 + k, 1'b0, 0, 10 + k);
      step();
    end

    // An older head (serial 2, ROB 50) enters strand 1, waiting on tag 6,
    // at the edge of the sixteenth pass
    write_uop = uop(50, 1'b1, 6, 2);
    step();
    write_valid = 1'b0;
    repeat (4) step();

    // Tag 5 becomes ready; tag 6 never does
    scoreboard[5] = 1'b1;
    repeat (20) step();
  endtask

  task automatic case_held_older();
    int serial;
    // E (serial 3, ROB 10, waits on tag 7) and behind it G (serial 2, ROB
    // 11, waits on tag 6) in strand 0; H (serial 1, ROB 12, waits on tag 5)
    // in strand 1; then a chain of ready micro-ops in strand 2, ROB 13 on
    write_valid  = 1'b1;
    write_strand = 2'd0;
    write_uop    = uop(10, 1'b1, 7, 3);
    step();
    write_uop    = uop(11, 1'b1, 6, 2);
    step();
    write_strand = 2'd1;
    write_uop    = uop(12, 1'b1, 5, 1);
    step();
    serial = 10;
    // The chain passes E and H; after four passes E's operand is ready, E
    // issues and G becomes the head of strand 0, passed from then on
    while (u_clean.u_pass_bound.pass_count[1] < 5'd16 && serial < 40) begin
      if (u_clean.u_pass_bound.pass_count[0] == 5'd4) begin
        scoreboard[7] = 1'b1;
      end
      write_strand = 2'd2;
      write_uop    = uop(serial + 3, 1'b0, 0, serial);
      serial++;
      step();
    end
    write_valid = 1'b0;
    $display("cycle %0d: H at %0d passes, G at %0d", cycle, u_clean.u_pass_bound.pass_count[1],
             u_clean.u_pass_bound.pass_count[0]);
    repeat (4) step();

    // H's operand becomes ready; G's never does
    scoreboard[5] = 1'b1;
    repeat (20) step();
  endtask

  initial begin
    string name;
    reset        = 1'b1;
    flush        = 1'b0;
    lane_enable  = 1'b1;
    write_valid  = 1'b0;
    write_strand = '0;
    write_uop    = '0;
    scoreboard   = '0;
    remote_valid = '0;
    remote_tag   = '0;
    local_valid  = '0;
    local_tag    = '0;
    repeat (2) step();
    reset = 1'b0;

    if (!$value$plusargs("case=%s", name)) begin
      name = "older_entry";
    end
    case (name)
      "older_entry": case_older_entry();
      "held_older": begin
        if (STRANDS < 3) begin
          $display("LANE PAIR ERROR: case held_older needs three strands or more");
          $finish;
        end
        case_held_older();
      end
      default: begin
        $display("LANE PAIR ERROR: unknown case %s", name);
        $finish;
      end
    endcase

    for (int i = 0; i < 2; i++) begin
      string state;
      state = (1 inside {issued[i]}) ? "issued" : "not issued";
      $display("case %s, %0d strands, %s lane: %0d micro-ops issued, H %s", name, STRANDS,
               (i == 0) ? "clean" : "mutant", issued[i].size(), state);
    end
    if (first_difference >= 0) begin
      $display("LANE PAIR DIFFER at cycle %0d", first_difference);
    end else begin
      $display("LANE PAIR SAME for %0d cycles", cycle);
    end
    $finish;
  end

endmodule
