// ============================================================================
// isu_sram_gate_tb.sv : Self-checking bench of the clock-gated SRAM wrapper
// ============================================================================

`timescale 1ns / 1ps

// The wrapper is checked against an array of 64 words, cycle by cycle: the
// word of every enabled read, read data held between reads, and one rising
// edge of each macro clock in exactly the cycles whose port is enabled.
// Inputs change at a random time after the clock edge, also while the clock
// is high, as logic launched by that edge would change them.
module isu_sram_gate_tb;

  localparam real CLK_PERIOD        = 1.25;
  localparam int  RANDOM_CYCLES     = 4000;
  localparam int  WATCHDOG_CYCLES   = 8000;
  localparam int  ERROR_PRINT_LIMIT = 20;

  // Least counts of each case, so that a run can't pass by missing them
  localparam int  MIN_READS           = 1500;
  localparam int  MIN_WRITES          = 1200;
  localparam int  MIN_SAME_EDGE_READS = 60;
  localparam int  MIN_HOLD_CYCLES     = 1200;
  localparam int  MIN_HELD_OVERWRITES = 40;
  localparam int  MIN_DISABLED_CHECKS = 60;
  localparam int  MIN_TEST_CYCLES     = 400;

  // --------------------------------------------------------------------------
  // Clock and design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        test_enable;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  isu_sram_64x64 dut (.*);

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int failures = 0;
  int cycles = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= ERROR_PRINT_LIMIT) begin
      $error("cycle %0d: %s", cycles, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model state and case counts
  // --------------------------------------------------------------------------

  logic [63:0] model_memory [0:63];
  logic [63:0] expected_read_data;
  logic [5:0]  read_address_held;
  bit          disabled_write_pending [0:63];
  bit          read_done = 1'b0;
  bit          read_in_cycle = 1'b0;
  bit          test_in_cycle = 1'b0;
  bit          write_in_cycle = 1'b0;
  bit          read_clock_expected = 1'b0;
  bit          write_clock_expected = 1'b0;
  realtime     clock_edge_time = 0.0;
  realtime     read_edge_time = -1.0;

  int reads = 0;
  int writes = 0;
  int same_edge_reads = 0;
  int hold_cycles = 0;
  int held_overwrites = 0;
  int disabled_writes = 0;
  int disabled_checks = 0;
  int test_cycles = 0;
  int read_clock_rises_expected = 0;
  int write_clock_rises_expected = 0;

  // --------------------------------------------------------------------------
  // Reference model: the array, updated at each clock edge
  // --------------------------------------------------------------------------

  // Inputs change at least 50 ps after the edge, so they are stable here
  always @(posedge clk) begin : reference_model
    cycles++;
    clock_edge_time = $realtime;
    if ($isunknown({test_enable, read_enable, write_enable})) begin
      fail($sformatf("unknown enable: test %b read %b write %b", test_enable, read_enable, write_enable));
    end
    read_clock_expected = read_enable || test_enable;
    write_clock_expected = write_enable || test_enable;
    read_clock_rises_expected += int'(read_clock_expected);
    write_clock_rises_expected += int'(write_clock_expected);
    if (test_enable) begin
      test_cycles++;
    end
    read_in_cycle = read_enable;
    test_in_cycle = test_enable;
    write_in_cycle = write_enable;

    // Read first: a word written at the same edge reads as the old word
    if (read_enable) begin
      expected_read_data = model_memory[read_address];
      read_done = 1'b1;
      read_edge_time = $realtime;
      read_address_held = read_address;
      reads++;
      if (write_enable && write_address == read_address && write_data !== expected_read_data) begin
        same_edge_reads++;
      end
      if (disabled_write_pending[read_address]) begin
        disabled_checks++;
        disabled_write_pending[read_address] = 1'b0;
      end
    end else if (read_done) begin
      hold_cycles++;
      if (write_enable && write_address == read_address_held && write_data !== expected_read_data) begin
        held_overwrites++;
      end
    end

    // A write without enable leaves the word; a later read proves it
    if (write_enable) begin
      model_memory[write_address] = write_data;
      disabled_write_pending[write_address] = 1'b0;
      writes++;
    end else if (write_data !== model_memory[write_address] && !$isunknown(model_memory[write_address])) begin
      disabled_write_pending[write_address] = 1'b1;
      disabled_writes++;
    end
  end

  // --------------------------------------------------------------------------
  // Macro clock edges, counted as they come
  // --------------------------------------------------------------------------

  int      read_clock_rises = 0;
  int      write_clock_rises = 0;
  realtime read_clock_rise_time = -1.0;
  realtime write_clock_rise_time = -1.0;

  always @(posedge dut.u_macro.rclk) begin
    read_clock_rises++;
    read_clock_rise_time = $realtime;
  end

  always @(posedge dut.u_macro.wclk) begin
    write_clock_rises++;
    write_clock_rise_time = $realtime;
  end

  // Read data may change only in the time step of an enabled read edge
  always @(read_data) begin
    if (read_done && $realtime != read_edge_time) begin
      fail($sformatf("read data changed at %.3f ns without an enabled read edge", $realtime));
    end
  end

  // --------------------------------------------------------------------------
  // Checks at each falling edge, of the rising edge half a cycle before;
  // inputs never change at a falling edge, so no count is split
  // --------------------------------------------------------------------------

  int          read_clock_rises_checked = 0;
  int          write_clock_rises_checked = 0;
  logic [63:0] read_data_last;

  always @(negedge clk) begin : cycle_check
    int read_rises;
    int write_rises;
    read_rises = read_clock_rises - read_clock_rises_checked;
    write_rises = write_clock_rises - write_clock_rises_checked;
    read_clock_rises_checked = read_clock_rises;
    write_clock_rises_checked = write_clock_rises;

    // Macro clocks: one edge, at the clock edge, in each enabled cycle
    if (read_rises != int'(read_clock_expected)) begin
      fail($sformatf("read clock rose %0d times, expected %0d (read_enable %b test_enable %b)",
                     read_rises, int'(read_clock_expected), read_in_cycle, test_in_cycle));
    end else if (read_rises == 1 && read_clock_rise_time != clock_edge_time) begin
      fail($sformatf("read clock rose at %.3f ns, the clock at %.3f ns", read_clock_rise_time, clock_edge_time));
    end
    if (write_rises != int'(write_clock_expected)) begin
      fail($sformatf("write clock rose %0d times, expected %0d (write_enable %b test_enable %b)",
                     write_rises, int'(write_clock_expected), write_in_cycle, test_in_cycle));
    end else if (write_rises == 1 && write_clock_rise_time != clock_edge_time) begin
      fail($sformatf("write clock rose at %.3f ns, the clock at %.3f ns", write_clock_rise_time, clock_edge_time));
    end
    if ($isunknown({dut.u_macro.rclk, dut.u_macro.wclk})) begin
      fail("unknown macro clock");
    end

    // Read data: the model's word, known, and held without a read
    if (read_done) begin
      if ($isunknown(read_data)) begin
        fail($sformatf("unknown read data %h", read_data));
      end else if (read_data !== expected_read_data) begin
        fail($sformatf("read data %h, expected %h", read_data, expected_read_data));
      end
      if (!read_in_cycle && read_data !== read_data_last) begin
        fail($sformatf("read data changed from %h to %h without an enabled read", read_data_last, read_data));
      end
    end
    read_data_last = read_data;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // One cycle of inputs, applied at a random time after a rising edge and
  // sampled at the next one; never at the falling edge, where checks run
  task automatic drive(
    input logic        test,
    input logic        read,
    input logic [5:0]  read_at,
    input logic        write,
    input logic [5:0]  write_at,
    input logic [63:0] data
  );
    int delay_ps;
    @(posedge clk);
    delay_ps = $urandom_range(1150, 50);
    if (delay_ps > 575 && delay_ps < 675) begin
      delay_ps += 100;
    end
    #(delay_ps / 1000.0);
    test_enable = test;
    read_enable = read;
    read_address = read_at;
    write_enable = write;
    write_address = write_at;
    write_data = data;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [5:0] random_address();
    return 6'($urandom_range(63, 0));
  endfunction

  // Idle cycles with changing addresses and data
  task automatic idle(input int count);
    repeat (count) begin
      drive(1'b0, 1'b0, random_address(), 1'b0, random_address(), random_word());
    end
  endtask

  task automatic fill_all();
    for (int address = 0; address < 64; address++) begin
      drive(1'b0, 1'b0, random_address(), 1'b1, 6'(address), random_word());
    end
  endtask

  task automatic read_all();
    for (int address = 0; address < 64; address++) begin
      drive(1'b0, 1'b1, 6'(address), 1'b0, random_address(), random_word());
    end
  endtask

  // Read and write of one word at the same edge, then a read of the new word
  task automatic same_edge(input int count);
    logic [5:0] address;
    repeat (count) begin
      address = random_address();
      drive(1'b0, 1'b1, address, 1'b1, address, random_word());
      drive(1'b0, 1'b1, address, 1'b0, random_address(), random_word());
    end
  endtask

  // Writes without enable, then reads of those words
  task automatic disabled_writes_then_read(input int count);
    logic [5:0] address;
    repeat (count) begin
      address = random_address();
      drive(1'b0, 1'b0, random_address(), 1'b0, address, random_word());
      idle($urandom_range(2, 0));
      drive(1'b0, 1'b1, address, 1'b0, random_address(), random_word());
    end
  endtask

  // One read, then cycles without read that write the word just read
  task automatic hold_over_writes(input int count);
    logic [5:0] address;
    repeat (count) begin
      address = random_address();
      drive(1'b0, 1'b1, address, 1'b0, random_address(), random_word());
      repeat ($urandom_range(6, 2)) begin
        drive(1'b0, 1'b0, random_address(), 1'b1, address, random_word());
      end
    end
  endtask

  // Test mode: both clocks run; the enables alone decide reads and writes
  task automatic test_mode(input int count, input int enable_percent);
    repeat (count) begin
      drive(1'b1,
            $urandom_range(99, 0) < enable_percent, random_address(),
            $urandom_range(99, 0) < enable_percent, random_address(), random_word());
    end
  endtask

  // Bursts of one traffic profile each
  task automatic random_traffic(input int count);
    int         remaining;
    int         length;
    int         profile;
    int         read_percent;
    int         write_percent;
    bit         test;
    bit         narrow;
    logic [5:0] base;
    logic [5:0] read_at;
    logic [5:0] write_at;
    remaining = count;
    while (remaining > 0) begin
      length = $urandom_range(64, 8);
      profile = $urandom_range(5, 0);
      test = 1'b0;
      narrow = 1'b0;
      base = random_address();
      case (profile)
        0: begin
          read_percent = 50;
          write_percent = 50;
        end
        1: begin
          read_percent = 90;
          write_percent = 10;
        end
        2: begin
          read_percent = 10;
          write_percent = 90;
        end
        3: begin
          read_percent = 5;
          write_percent = 5;
        end
        4: begin
          read_percent = 60;
          write_percent = 60;
          narrow = 1'b1;
        end
        default: begin
          read_percent = 30;
          write_percent = 30;
          test = 1'b1;
        end
      endcase
      repeat (length) begin
        read_at = narrow ? base + 6'($urandom_range(3, 0)) : random_address();
        write_at = narrow ? base + 6'($urandom_range(3, 0)) : random_address();
        if (narrow && $urandom_range(1, 0) == 1) begin
          write_at = read_at;
        end
        drive(test,
              $urandom_range(99, 0) < read_percent, read_at,
              $urandom_range(99, 0) < write_percent, write_at, random_word());
      end
      remaining -= length;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic require_count(input string name, input int count, input int least);
    if (count < least) begin
      fail($sformatf("only %0d %s, at least %0d needed", count, name, least));
    end
  endtask

  task automatic finish_run();
    // Two more cycles, so that the last inputs are applied and checked
    idle(2);
    @(negedge clk);
    if (read_clock_rises != read_clock_rises_expected) begin
      fail($sformatf("read clock rose %0d times in all, expected %0d", read_clock_rises, read_clock_rises_expected));
    end
    if (write_clock_rises != write_clock_rises_expected) begin
      fail($sformatf("write clock rose %0d times in all, expected %0d", write_clock_rises, write_clock_rises_expected));
    end
    require_count("enabled reads", reads, MIN_READS);
    require_count("enabled writes", writes, MIN_WRITES);
    require_count("same-edge reads of a new word", same_edge_reads, MIN_SAME_EDGE_READS);
    require_count("cycles holding read data", hold_cycles, MIN_HOLD_CYCLES);
    require_count("writes of the held word", held_overwrites, MIN_HELD_OVERWRITES);
    require_count("reads after a write without enable", disabled_checks, MIN_DISABLED_CHECKS);
    require_count("test mode cycles", test_cycles, MIN_TEST_CYCLES);
    $display("cycles %0d, reads %0d, writes %0d, same-edge reads %0d, hold cycles %0d, held words written %0d",
             cycles, reads, writes, same_edge_reads, hold_cycles, held_overwrites);
    $display("writes without enable %0d, read back %0d, test mode cycles %0d, read clock edges %0d, write clock edges %0d",
             disabled_writes, disabled_checks, test_cycles, read_clock_rises, write_clock_rises);
    if (failures == 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $error("SRAM GATE FAIL: %0d failed checks", failures);
    end
    $finish;
  endtask

  initial begin
    test_enable = 1'b0;
    read_enable = 1'b0;
    read_address = '0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;

    idle(4);
    fill_all();
    read_all();
    same_edge(40);
    disabled_writes_then_read(40);
    hold_over_writes(30);
    test_mode(64, 0);
    read_all();
    test_mode(64, 40);
    idle(4);
    random_traffic(RANDOM_CYCLES);
    read_all();
    finish_run();
  end

  initial begin
    #(CLK_PERIOD * WATCHDOG_CYCLES);
    $error("SRAM GATE FAIL: no end after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
