// ============================================================================
// isu_steer.sv : Dependence-based steering of micro-ops to strands
// ============================================================================

module isu_steer
  import isu_pkg::*;
#(
  parameter int STRANDS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                flush,
  input  logic                scan_en,
  input  logic [3:0]          window_valid,
  input  logic [3:0][127:0]   window_uop,
  output logic [2:0]          window_pop,
  input  logic [7:0]          lane_enable_axi,
  output logic [7:0]          lane_enable_core,
  input  logic [159:0]        squashed,
  input  logic [7:0]          report_valid,
  input  logic [7:0][1:0]     report_strand,
  output logic [7:0]          write_valid,
  output logic [7:0][1:0]     write_strand,
  output logic [7:0][127:0]   write_uop,
  output logic [7:0][1:0]     write_remote
);

  localparam int SLOTS   = DISPATCH_WIDTH;
  localparam int SOURCES = 2;
  localparam logic [4:0] FULL_COUNT = 5'(STRAND_ENTRIES);

  logic clear;

  assign clear = reset | flush;

  // --------------------------------------------------------------------------
  // Lane enable
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable_core <= '1;
    end else begin
      lane_enable_core <= lane_enable_axi;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Strand occupancy and tails
  logic [LANES-1:0][STRANDS-1:0][4:0]           strand_count;
  logic [LANES-1:0][STRANDS-1:0]                strand_empty;
  logic [LANES-1:0][STRANDS-1:0]                strand_full;
  logic [LANES-1:0][STRANDS-1:0]                tail_valid;
  logic [LANES-1:0][STRANDS-1:0][TAG_WIDTH-1:0] tail_tag;
  logic [2:0]                                   rotation;
  logic                                         report_drop;

  // S2 group register, loaded from the window
  logic [SLOTS-1:0]                             group_valid;
  logic [SLOTS-1:0][UOP_WIDTH-1:0]              group_uop;
  logic [SLOTS-1:0][SOURCES-1:0]                group_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]           group_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]           group_known_strand;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]     group_in_group;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]     group_pending;

  // Holding register: the unplaced rest of the group, slot positions kept
  logic [SLOTS-1:0]                             holding_valid;
  logic [SLOTS-1:0][UOP_WIDTH-1:0]              holding_uop;
  logic [SLOTS-1:0][SOURCES-1:0]                holding_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]           holding_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]           holding_known_strand;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]     holding_in_group;

  // --------------------------------------------------------------------------
  // S2: current group (holding register first)
  // --------------------------------------------------------------------------

  logic                                         from_holding;
  logic [SLOTS-1:0]                             current_valid;
  logic [SLOTS-1:0][UOP_WIDTH-1:0]              current_uop;
  logic [SLOTS-1:0][SOURCES-1:0]                current_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]           current_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]           current_known_strand;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0]     current_in_group;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]              current_dest;
  logic [SLOTS-1:0]                             current_dest_valid;
  logic [SLOTS-1:0][SOURCES-1:0][TAG_WIDTH-1:0] current_source;

  assign from_holding = |holding_valid;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      current_valid[k]        = from_holding ? holding_valid[k] : group_valid[k];
      current_uop[k]          = from_holding ? holding_uop[k] : group_uop[k];
      current_known[k]        = from_holding ? holding_known[k] : group_known[k];
      current_known_lane[k]   = from_holding ? holding_known_lane[k] : group_known_lane[k];
      current_known_strand[k] = from_holding ? holding_known_strand[k] : group_known_strand[k];
      current_in_group[k]     = from_holding ? holding_in_group[k] : group_in_group[k];
      current_dest[k]         = current_uop[k][DEST_LSB +: TAG_WIDTH];
      current_dest_valid[k]   = current_uop[k][DEST_VALID_BIT];
      current_source[k][0]    = current_uop[k][SOURCE1_LSB +: TAG_WIDTH];
      current_source[k][1]    = current_uop[k][SOURCE2_LSB +: TAG_WIDTH];
    end
  end

  // --------------------------------------------------------------------------
  // S2: producer of each micro-op (source 1 when it has one, else source 2)
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                  producer_known;
  logic [SLOTS-1:0][2:0]             producer_lane;
  logic [SLOTS-1:0][1:0]             producer_strand;
  logic [SLOTS-1:0][SLOTS-1:0]       producer_in_group;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]   producer_tag;
  logic [SLOTS-1:0]                  use_source2;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      use_source2[k]       = !(current_known[k][0] | (|current_in_group[k][0]));
      producer_known[k]    = current_known[k][use_source2[k]];
      producer_lane[k]     = current_known_lane[k][use_source2[k]];
      producer_strand[k]   = current_known_strand[k][use_source2[k]];
      producer_in_group[k] = current_in_group[k][use_source2[k]];
      producer_tag[k]      = current_source[k][use_source2[k]];
    end
  end

  // --------------------------------------------------------------------------
  // S2: behind the producer when it is still its strand's tail
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                  behind;
  logic [SLOTS-1:0]                  behind_win;
  logic [SLOTS-1:0][LANES-1:0]       behind_lane;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]   selected_tail_tag;
  logic [SLOTS-1:0]                  selected_open;
  logic [LANES-1:0]                  excluded;

  always_comb begin
    excluded = '0;
    for (int k = 0; k < SLOTS; k++) begin
      selected_tail_tag[k] = '0;
      selected_open[k]     = 1'b0;
      behind_lane[k]       = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        behind_lane[k][lane] = producer_lane[k] == 3'(lane);
        for (int strand = 0; strand < STRANDS; strand++) begin
          if (behind_lane[k][lane] && producer_strand[k] == 2'(strand)) begin
            selected_tail_tag[k] = tail_tag[lane][strand];
            selected_open[k]     = tail_valid[lane][strand] & !strand_full[lane][strand] & lane_enable_core[lane];
          end
        end
      end
      behind[k] = current_valid[k] & producer_known[k] & selected_open[k] & (selected_tail_tag[k] == producer_tag[k]);
      if (current_valid[k] && producer_known[k]) begin
        excluded = excluded | behind_lane[k];
      end
    end

    for (int k = 0; k < SLOTS; k++) begin
      behind_win[k] = behind[k];
      for (int i = 0; i < k; i++) begin
        if (behind[i] && producer_lane[i] == producer_lane[k]) begin
          behind_win[k] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2: empty strands, cluster order and rank within the group
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                        lane_available;
  logic [LANES-1:0]                        lane_open;
  logic [LANES-1:0][1:0]                   first_empty;
  logic [CLUSTERS-1:0][LANES-1:0][2:0]     order_position;
  logic [CLUSTERS-1:0][SLOTS-1:0][LANES-1:0] rank_lane;
  logic [CLUSTERS-1:0][LANES-1:0]          escape_lane;
  logic [3:0]                              open_before;
  logic                                    available_before;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_available[lane] = lane_enable_core[lane] & (|strand_empty[lane]);
      lane_open[lane]      = lane_available[lane] & !excluded[lane];
      first_empty[lane]    = '0;
      for (int strand = STRANDS - 1; strand >= 0; strand--) begin
        if (strand_empty[lane][strand]) begin
          first_empty[lane] = 2'(strand);
        end
      end
    end

    // Order c: the lanes of cluster c from the rotation point, then the other cluster's
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        order_position[c][lane] = {(lane / CLUSTER_LANES) != c, 2'(lane) - rotation[1:0]};
      end
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        open_before      = '0;
        available_before = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (order_position[c][other] < order_position[c][lane]) begin
            open_before      = open_before + 4'(lane_open[other]);
            available_before = available_before | lane_available[other];
          end
        end
        for (int rank = 0; rank < SLOTS; rank++) begin
          rank_lane[c][rank][lane] = lane_open[lane] & (open_before == 4'(rank));
        end
        escape_lane[c][lane] = lane_available[lane] & !available_before;
      end
    end
  end

  logic [SLOTS-1:0]            slot_cluster;
  logic [SLOTS-1:0]            empty_need;
  logic [SLOTS-1:0][1:0]       slot_rank;
  logic [SLOTS-1:0][LANES-1:0] empty_lane;
  logic [SLOTS-1:0]            empty_found;
  logic [SLOTS-1:0]            conflict;
  logic [SLOTS-1:0]            first_slot;
  logic [SLOTS-1:0]            escape;
  logic [SLOTS-1:0]            hold;
  logic [SLOTS-1:0]            can_place;
  logic [SLOTS-1:0]            placed;
  logic                        placing;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin

      // Cluster preference: the producer's, inherited through in-group producers
      slot_cluster[k] = rotation[2];
      if (producer_known[k]) begin
        slot_cluster[k] = producer_lane[k][2];
      end
      for (int j = 0; j < k; j++) begin
        if (producer_in_group[k][j]) begin
          slot_cluster[k] = slot_cluster[j];
        end
      end

      empty_need[k] = current_valid[k] & !behind_win[k];
      slot_rank[k]  = '0;
      for (int i = 0; i < k; i++) begin
        slot_rank[k] = slot_rank[k] + 2'(empty_need[i] & (slot_cluster[i] == slot_cluster[k]));
      end

      empty_lane[k]  = rank_lane[slot_cluster[k]][slot_rank[k]];
      empty_found[k] = |empty_lane[k];

      conflict[k] = 1'b0;
      for (int i = 0; i < k; i++) begin
        if (empty_need[i] && slot_cluster[i] != slot_cluster[k] && (|(empty_lane[i] & empty_lane[k]))) begin
          conflict[k] = 1'b1;
        end
      end

      // The oldest micro-op may take a lane kept for a later behind placement
      first_slot[k] = current_valid[k];
      for (int i = 0; i < k; i++) begin
        if (current_valid[i]) begin
          first_slot[k] = 1'b0;
        end
      end
      escape[k] = first_slot[k] & empty_need[k] & !empty_found[k] & (|escape_lane[slot_cluster[k]]);

      hold[k]      = current_dest_valid[k] & squashed[current_dest[k]];
      can_place[k] = current_valid[k] & !hold[k] & (behind_win[k] | (empty_need[k] & empty_found[k] & !conflict[k]) | escape[k]);
    end

    // In order, up to the first micro-op that cannot be placed
    placing = 1'b1;
    for (int k = 0; k < SLOTS; k++) begin
      placed[k] = placing & can_place[k];
      if (current_valid[k] && !(can_place[k] && !escape[k])) begin
        placing = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2: chosen lane and strand
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][LANES-1:0] lane_choice;
  logic [SLOTS-1:0][2:0]       lane_index;
  logic [SLOTS-1:0][1:0]       strand_choice;
  logic [SLOTS-1:0]            slot_remote_cluster;
  logic [SLOTS-1:0][SOURCES-1:0] slot_remote;
  logic                        producer_cluster;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (behind_win[k]) begin
        lane_choice[k] = behind_lane[k];
      end else if (empty_found[k]) begin
        lane_choice[k] = empty_lane[k];
      end else begin
        lane_choice[k] = escape_lane[slot_cluster[k]];
      end

      lane_index[k]    = '0;
      strand_choice[k] = producer_strand[k];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_choice[k][lane]) begin
          lane_index[k] = 3'(lane);
          if (!behind_win[k]) begin
            strand_choice[k] = first_empty[lane];
          end
        end
      end
      slot_remote_cluster[k] = |lane_choice[k][LANES-1:CLUSTER_LANES];
    end

    // Remote sources: producer placed in the other cluster
    for (int k = 0; k < SLOTS; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        producer_cluster = current_known_lane[k][s][2];
        for (int j = 0; j < k; j++) begin
          if (current_in_group[k][s][j]) begin
            producer_cluster = slot_remote_cluster[j];
          end
        end
        slot_remote[k][s] = (current_known[k][s] | (|current_in_group[k][s])) & (producer_cluster != slot_remote_cluster[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // W registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 write_valid_next;
  logic [LANES-1:0][1:0]            write_strand_next;
  logic [LANES-1:0][UOP_WIDTH-1:0]  write_uop_next;
  logic [LANES-1:0][1:0]            write_remote_next;
  logic [SLOTS-1:0][LANES-1:0]      lane_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_valid_next[lane]  = 1'b0;
      write_strand_next[lane] = '0;
      write_uop_next[lane]    = '0;
      write_remote_next[lane] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        lane_hit[k][lane]       = placed[k] & lane_choice[k][lane];
        write_valid_next[lane]  = write_valid_next[lane] | lane_hit[k][lane];
        write_strand_next[lane] = write_strand_next[lane] | ({2{lane_hit[k][lane]}} & strand_choice[k]);
        write_uop_next[lane]    = write_uop_next[lane] | ({UOP_WIDTH{lane_hit[k][lane]}} & current_uop[k]);
        write_remote_next[lane] = write_remote_next[lane] | ({2{lane_hit[k][lane]}} & slot_remote[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= '0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // Payload of a lane that is not written is ignored by the lane, so it is
  // clocked only when its lane is written
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic                 write_clock;
    logic [1:0]           strand_q;
    logic [UOP_WIDTH-1:0] uop_q;
    logic [1:0]           remote_q;

    isu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_valid_next[lane]),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      strand_q <= write_strand_next[lane];
      uop_q    <= write_uop_next[lane];
      remote_q <= write_remote_next[lane];
    end

    assign write_strand[lane] = strand_q;
    assign write_uop[lane]    = uop_q;
    assign write_remote[lane] = remote_q;
  end

  // --------------------------------------------------------------------------
  // Strand occupancy, empty and full vectors, tails
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      report_drop <= 1'b0;
    end else begin
      report_drop <= flush;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar strand = 0; strand < STRANDS; strand++) begin : g_strand
      logic                 increment;
      logic                 decrement;
      logic [4:0]           count_next;
      logic                 tail_enable;
      logic                 tail_clk;
      logic [TAG_WIDTH-1:0] tail_tag_next;
      logic                 tail_valid_next;

      always_comb begin
        increment       = 1'b0;
        tail_tag_next   = '0;
        tail_valid_next = 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
          if (lane_hit[k][lane] && strand_choice[k] == 2'(strand)) begin
            increment       = 1'b1;
            tail_tag_next   = current_dest[k];
            tail_valid_next = current_dest_valid[k];
          end
        end
        decrement  = report_valid[lane] & (report_strand[lane] == 2'(strand)) & !report_drop;
        count_next = strand_count[lane][strand] + 5'(increment) - 5'(decrement);
      end

      always_ff @(posedge clk) begin
        if (clear) begin
          strand_count[lane][strand] <= '0;
          strand_empty[lane][strand] <= 1'b1;
          strand_full[lane][strand]  <= 1'b0;
        end else begin
          strand_count[lane][strand] <= count_next;
          strand_empty[lane][strand] <= count_next == '0;
          strand_full[lane][strand]  <= count_next == FULL_COUNT;
        end
      end

      // Tail of the strand: replaced by every placement into it
      assign tail_enable = clear | increment;

      isu_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_enable),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      logic                 tail_valid_q;
      logic [TAG_WIDTH-1:0] tail_tag_q;

      always_ff @(posedge tail_clk) begin
        tail_valid_q <= tail_valid_next & !clear;
        tail_tag_q   <= tail_tag_next;
      end

      assign tail_valid[lane][strand] = tail_valid_q;
      assign tail_tag[lane][strand]   = tail_tag_q;
    end
  end

  // Round-robin point: advances by the placements into empty strands
  logic [2:0] empty_placements;

  always_comb begin
    empty_placements = '0;
    for (int k = 0; k < SLOTS; k++) begin
      empty_placements = empty_placements + 3'(placed[k] & !behind_win[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + empty_placements;
    end
  end

  // --------------------------------------------------------------------------
  // Last-producer table
  // --------------------------------------------------------------------------

  logic [SLOTS*SOURCES-1:0][TAG_WIDTH-1:0] table_read_tag;
  logic [SLOTS*SOURCES-1:0]                table_valid;
  logic [SLOTS*SOURCES-1:0][2:0]           table_lane;
  logic [SLOTS*SOURCES-1:0][1:0]           table_strand;
  logic [SLOTS-1:0]                        table_write;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      table_read_tag[2 * k]     = window_uop[k][SOURCE1_LSB +: TAG_WIDTH];
      table_read_tag[2 * k + 1] = window_uop[k][SOURCE2_LSB +: TAG_WIDTH];
      table_write[k]            = placed[k] & current_dest_valid[k];
    end
  end

  isu_steer_table #(
    .READ_PORTS  (SLOTS * SOURCES),
    .WRITE_PORTS (SLOTS)
  ) u_table (
    .clk          (clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .read_tag     (table_read_tag),
    .read_valid   (table_valid),
    .read_lane    (table_lane),
    .read_strand  (table_strand),
    .write_enable (table_write),
    .write_tag    (current_dest),
    .write_lane   (lane_index),
    .write_strand (strand_choice)
  );

  // --------------------------------------------------------------------------
  // Holding register: the rest of the current group, producers resolved
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]                         remaining;
  logic [SLOTS-1:0][SOURCES-1:0]            remaining_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]       remaining_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]       remaining_known_strand;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] remaining_in_group;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      remaining[k] = current_valid[k] & !placed[k];
      for (int s = 0; s < SOURCES; s++) begin
        remaining_known[k][s]        = current_known[k][s];
        remaining_known_lane[k][s]   = current_known_lane[k][s];
        remaining_known_strand[k][s] = current_known_strand[k][s];
        remaining_in_group[k][s]     = current_in_group[k][s] & ~placed;
        for (int j = 0; j < k; j++) begin
          if (current_in_group[k][s][j] && placed[j]) begin
            remaining_known[k][s]        = 1'b1;
            remaining_known_lane[k][s]   = lane_index[j];
            remaining_known_strand[k][s] = strand_choice[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      holding_valid <= '0;
    end else begin
      holding_valid <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    holding_known        <= remaining_known;
    holding_known_lane   <= remaining_known_lane;
    holding_known_strand <= remaining_known_strand;
    holding_in_group     <= remaining_in_group;
  end

  // Holding payload is loaded only when the group register's rest moves in
  for (genvar k = 0; k < SLOTS; k++) begin : g_holding_uop
    logic holding_enable;
    logic holding_clk;

    assign holding_enable = !from_holding & remaining[k];

    isu_clock_gate u_holding_gate (
      .clk         (clk),
      .enable      (holding_enable),
      .test_enable (scan_en),
      .gated_clk   (holding_clk)
    );

    logic [UOP_WIDTH-1:0] holding_uop_q;

    always_ff @(posedge holding_clk) begin
      holding_uop_q <= group_uop[k];
    end

    assign holding_uop[k] = holding_uop_q;
  end

  // --------------------------------------------------------------------------
  // S1: producers of the window's sources
  // --------------------------------------------------------------------------

  logic                                     group_load;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]          window_dest;
  logic [SLOTS-1:0]                         window_dest_valid;
  logic [SLOTS-1:0][SOURCES-1:0]            window_source_valid;
  logic [SLOTS-1:0][SOURCES-1:0]            load_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]       load_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]       load_known_strand;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] load_in_group;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] load_pending;
  logic [SLOTS-1:0][SOURCES-1:0][SLOTS-1:0] current_match;
  logic [SOURCES-1:0]                       window_in_group_found;
  logic [TAG_WIDTH-1:0]                     source_tag;

  // The group register takes the window whenever it is consumed or empty
  assign group_load = !from_holding | !(|group_valid);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      window_dest[k]            = window_uop[k][DEST_LSB +: TAG_WIDTH];
      window_dest_valid[k]      = window_uop[k][DEST_VALID_BIT];
      window_source_valid[k][0] = window_uop[k][SOURCE1_VALID_BIT];
      window_source_valid[k][1] = window_uop[k][SOURCE2_VALID_BIT];
    end

    for (int k = 0; k < SLOTS; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_tag  = table_read_tag[2 * k + s];

        // Nearest older micro-op of the same window
        load_in_group[k][s]      = '0;
        window_in_group_found[s] = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (window_dest_valid[j] && window_dest[j] == source_tag) begin
            load_in_group[k][s]      = '0;
            load_in_group[k][s][j]   = 1'b1;
            window_in_group_found[s] = 1'b1;
          end
        end
        if (!window_source_valid[k][s]) begin
          load_in_group[k][s]      = '0;
          window_in_group_found[s] = 1'b0;
        end

        // The group in S2: placed now, or left for the holding register
        for (int j = 0; j < SLOTS; j++) begin
          current_match[k][s][j] = window_source_valid[k][s] & !window_in_group_found[s] & current_valid[j] & current_dest_valid[j] & (current_dest[j] == source_tag);
        end
        load_pending[k][s] = current_match[k][s] & ~placed;

        // Otherwise the table
        load_known[k][s]        = window_source_valid[k][s] & !window_in_group_found[s] & !(|current_match[k][s]) & table_valid[2 * k + s];
        load_known_lane[k][s]   = table_lane[2 * k + s];
        load_known_strand[k][s] = table_strand[2 * k + s];
        for (int j = 0; j < SLOTS; j++) begin
          if (current_match[k][s][j] && placed[j]) begin
            load_known[k][s]        = 1'b1;
            load_known_lane[k][s]   = lane_index[j];
            load_known_strand[k][s] = strand_choice[j];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group register
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][SOURCES-1:0]            kept_known;
  logic [SLOTS-1:0][SOURCES-1:0][2:0]       kept_known_lane;
  logic [SLOTS-1:0][SOURCES-1:0][1:0]       kept_known_strand;

  // A waiting group takes the placements of the holding register it depends on
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        kept_known[k][s]        = group_known[k][s];
        kept_known_lane[k][s]   = group_known_lane[k][s];
        kept_known_strand[k][s] = group_known_strand[k][s];
        for (int j = 0; j < SLOTS; j++) begin
          if (group_pending[k][s][j] && placed[j]) begin
            kept_known[k][s]        = 1'b1;
            kept_known_lane[k][s]   = lane_index[j];
            kept_known_strand[k][s] = strand_choice[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      group_valid <= '0;
    end else if (group_load) begin
      group_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_known        <= load_known;
      group_known_lane   <= load_known_lane;
      group_known_strand <= load_known_strand;
      group_in_group     <= load_in_group;
      group_pending      <= load_pending;
    end else begin
      group_known        <= kept_known;
      group_known_lane   <= kept_known_lane;
      group_known_strand <= kept_known_strand;
      group_pending      <= group_pending & {SLOTS * SOURCES{~placed}};
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_group_uop
    logic group_enable;
    logic group_clk;

    assign group_enable = group_load & window_valid[k];

    isu_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [UOP_WIDTH-1:0] group_uop_q;

    always_ff @(posedge group_clk) begin
      group_uop_q <= window_uop[k];
    end

    assign group_uop[k] = group_uop_q;
  end

  always_comb begin
    window_pop = '0;
    if (group_load) begin
      for (int k = 0; k < SLOTS; k++) begin
        window_pop = window_pop + 3'(window_valid[k]);
      end
    end
  end

endmodule
