// ============================================================================
// isu_dispatch.sv : Dispatch input register, buffer and credit return
// ============================================================================

module isu_dispatch
  import isu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     flush,
  input  logic                                     scan_en,
  input  logic [DISPATCH_WIDTH-1:0]                disp_valid,
  input  logic [DISPATCH_WIDTH*UOP_WIDTH-1:0]      disp_uop,
  output logic [2:0]                               cred_return,
  output logic [DISPATCH_WIDTH-1:0]                window_valid,
  output logic [DISPATCH_WIDTH-1:0][UOP_WIDTH-1:0] window_uop,
  input  logic [2:0]                               window_pop
);

  localparam int BANKS         = DISPATCH_WIDTH;
  localparam int ROWS          = CREDITS / BANKS;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [DISPATCH_WIDTH-1:0]                input_valid;
  logic [DISPATCH_WIDTH-1:0][UOP_WIDTH-1:0] input_uop;
  logic [DISPATCH_WIDTH-1:0]                input_clock;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      input_valid <= '0;
    end else begin
      input_valid <= disp_valid;
    end
  end

  for (genvar slot = 0; slot < DISPATCH_WIDTH; slot++) begin : g_input
    logic [UOP_WIDTH-1:0] slot_uop;

    isu_clock_gate u_gate (
      .clk         (clk),
      .enable      (disp_valid[slot]),
      .test_enable (scan_en),
      .gated_clk   (input_clock[slot])
    );

    always_ff @(posedge input_clock[slot]) begin
      slot_uop <= disp_uop[slot * UOP_WIDTH +: UOP_WIDTH];
    end

    assign input_uop[slot] = slot_uop;
  end

  // --------------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------------

  // Entry number e sits in bank e mod BANKS, row e / BANKS. The buffer is
  // written from the input register at the tail and read at the head.
  logic [2:0] head_row;
  logic [1:0] head_bank;
  logic [2:0] tail_row;
  logic [1:0] tail_bank;
  logic [4:0] count;
  logic [2:0] input_count;
  logic [2:0] head_row_next;
  logic [2:0] tail_row_next;
  logic [2:0] head_advance;
  logic [2:0] tail_advance;
  logic [2:0] head_row_following;
  logic [1:0] head_bank_following;
  logic [4:0] count_following;

  always_comb begin
    input_count = 3'd0;
    for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
      input_count = input_count + {2'b00, input_valid[slot]};
    end
  end

  assign head_row_next = (head_row == 3'(ROWS - 1)) ? 3'd0 : head_row + 3'd1;
  assign tail_row_next = (tail_row == 3'(ROWS - 1)) ? 3'd0 : tail_row + 3'd1;
  assign head_advance  = {1'b0, head_bank} + window_pop;
  assign tail_advance  = {1'b0, tail_bank} + input_count;

  assign head_bank_following = head_advance[1:0];
  assign head_row_following  = head_advance[2] ? head_row_next : head_row;
  assign count_following     = count + {2'b00, input_count} - {2'b00, window_pop};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_row  <= '0;
      head_bank <= '0;
      tail_row  <= '0;
      tail_bank <= '0;
      count     <= '0;
    end else begin
      head_row  <= head_row_following;
      head_bank <= head_bank_following;
      tail_bank <= tail_advance[1:0];
      count     <= count_following;
      if (tail_advance[2]) begin
        tail_row <= tail_row_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  // Input slot j goes to entry tail + j. Slots that steering takes in this
  // cycle straight from the input register are not written.
  logic [DISPATCH_WIDTH-1:0]        input_kept;
  logic [BANKS-1:0][UOP_WIDTH-1:0]  bank_write_uop;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][2:0]            bank_write_row;

  for (genvar slot = 0; slot < DISPATCH_WIDTH; slot++) begin : g_kept
    assign input_kept[slot] = input_valid[slot] && ({2'b00, window_pop} <= count + 5'(slot));
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_write
    logic [1:0] slot;

    assign slot                 = 2'(bank) - tail_bank;
    assign bank_write_uop[bank] = input_uop[slot];
    assign bank_write[bank]     = input_kept[slot];
    assign bank_write_row[bank] = (slot > ~tail_bank) ? tail_row_next : tail_row;
  end

  // --------------------------------------------------------------------------
  // Buffer entries, one clock gate each
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][BANKS-1:0][UOP_WIDTH-1:0] entry_uop;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_entry
      logic                 entry_write;
      logic                 entry_clock;
      logic [UOP_WIDTH-1:0] stored_uop;

      assign entry_write = bank_write[bank] && (bank_write_row[bank] == 3'(row));

      isu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored_uop <= bank_write_uop[bank];
      end

      assign entry_uop[row][bank] = stored_uop;
    end
  end

  // --------------------------------------------------------------------------
  // Window selects, registered one-hot
  // --------------------------------------------------------------------------

  // The selects for the next cycle are computed from the next pointers, so
  // that the window is a two-level AND-OR behind registers.
  logic [BANKS-1:0][ROWS-1:0]                    row_select;
  logic [DISPATCH_WIDTH-1:0][BANKS-1:0]          bank_select;
  logic [DISPATCH_WIDTH-1:0][DISPATCH_WIDTH-1:0] input_select;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row_select
    logic [1:0] slot;
    logic [2:0] following_row;
    logic [2:0] following_row_next;

    assign slot               = 2'(bank) - head_bank_following;
    assign following_row_next = (head_row_following == 3'(ROWS - 1)) ? 3'd0 : head_row_following + 3'd1;
    assign following_row      = (slot > ~head_bank_following) ? following_row_next : head_row_following;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      always_ff @(posedge clk) begin
        if (reset || flush) begin
          row_select[bank][row] <= (row == 0);
        end else begin
          row_select[bank][row] <= (following_row == 3'(row));
        end
      end
    end
  end

  for (genvar slot = 0; slot < DISPATCH_WIDTH; slot++) begin : g_window_select
    logic [1:0] following_bank;
    logic [1:0] following_input;

    assign following_bank  = head_bank_following + 2'(slot);
    assign following_input = 2'(slot) - count_following[1:0];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        if (reset || flush) begin
          bank_select[slot][bank] <= 1'b0;
        end else begin
          bank_select[slot][bank] <= (count_following > 5'(slot)) && (following_bank == 2'(bank));
        end
      end
    end

    for (genvar input_slot = 0; input_slot < DISPATCH_WIDTH; input_slot++) begin : g_input
      if (input_slot <= slot) begin : g_used
        always_ff @(posedge clk) begin
          if (reset || flush) begin
            input_select[slot][input_slot] <= (input_slot == slot);
          end else begin
            input_select[slot][input_slot] <= (count_following <= 5'(slot)) && (following_input == 2'(input_slot));
          end
        end
      end else begin : g_unused
        assign input_select[slot][input_slot] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window: oldest buffer entries, then the input register
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][UOP_WIDTH-1:0] bank_read_uop;

  always_comb begin
    bank_read_uop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        bank_read_uop[bank] = bank_read_uop[bank] | ({UOP_WIDTH{row_select[bank][row]}} & entry_uop[row][bank]);
      end
    end
  end

  always_comb begin
    window_valid = '0;
    window_uop   = '0;
    for (int slot = 0; slot < DISPATCH_WIDTH; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        window_valid[slot] = window_valid[slot] | bank_select[slot][bank];
        window_uop[slot]   = window_uop[slot] | ({UOP_WIDTH{bank_select[slot][bank]}} & bank_read_uop[bank]);
      end
      for (int input_slot = 0; input_slot < DISPATCH_WIDTH; input_slot++) begin
        window_valid[slot] = window_valid[slot] | (input_select[slot][input_slot] & input_valid[input_slot]);
        window_uop[slot]   = window_uop[slot] | ({UOP_WIDTH{input_select[slot][input_slot]}} & input_uop[input_slot]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // After reset the full credit count falls due in cycle CREDIT_DELAY and is
  // returned DISPATCH_WIDTH a cycle. Credits of micro-ops that leave in the
  // meantime wait in the owed count, so none is lost. A flush clears both,
  // because both ends then count full credit.
  logic [4:0] startup_count;
  logic       startup_grant;
  logic [4:0] credits_owed;
  logic [5:0] credits_due;
  logic [2:0] credits_now;

  assign startup_grant = (startup_count == 5'(CREDIT_DELAY - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_count <= '0;
    end else if (flush) begin
      startup_count <= 5'(CREDIT_DELAY);
    end else if (startup_count < 5'(CREDIT_DELAY)) begin
      startup_count <= startup_count + 5'd1;
    end
  end

  assign credits_due = 6'(credits_owed) + 6'(window_pop) + (startup_grant ? 6'(CREDITS) : 6'd0);
  assign credits_now = (credits_due > 6'(DISPATCH_WIDTH)) ? 3'(DISPATCH_WIDTH) : 3'(credits_due);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= 5'(credits_due - 6'(credits_now));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      cred_return <= '0;
    end else begin
      cred_return <= credits_now;
    end
  end

endmodule
