// ============================================================================
// gap_fit.sv: per-port pick of the next RC frame or fragment
// ============================================================================

module gap_fit #(
  parameter int RC_QUEUE_DEPTH = 16,
  localparam int INDEX_BITS    = $clog2(RC_QUEUE_DEPTH)
) (
  input  logic        clock,
  input  logic        reset_n,

  // Port state
  input  logic [2:0]  port_enable,
  input  logic [2:0]  port_preempt,
  input  logic        port_reset,

  // RC queues, oldest entry at index 0
  input  logic [RC_QUEUE_DEPTH-1:0] queue_valid    [3],
  input  logic [10:0]               queue_length   [3][RC_QUEUE_DEPTH],
  input  logic [RC_QUEUE_DEPTH-1:0] queue_ready    [3],
  input  logic [RC_QUEUE_DEPTH-1:0] queue_head     [3],
  input  logic [5:0]                queue_block    [3][RC_QUEUE_DEPTH],
  input  logic                      queue_sync     [3][RC_QUEUE_DEPTH],
  input  logic [1:0]                queue_sync_tag [3][RC_QUEUE_DEPTH],

  // Global time and next triggers
  input  logic [19:0] time_tick,
  input  logic [7:0]  time_cycle,
  input  logic        time_length_changed,
  input  logic [2:0]  trigger_armed,
  input  logic [2:0]  trigger_known,
  input  logic [19:0] trigger_tick  [3],
  input  logic [7:0]  trigger_cycle [3],
  input  logic [2:0]  pending_armed,
  input  logic [19:0] pending_tick  [3],

  // Pipeline state
  input  logic [23:0] line_ahead [3],
  input  logic [2:0]  express_busy,
  input  logic [2:0]  rc_busy,
  input  logic [2:0]  suspended,
  input  logic [10:0] suspended_octets [3],

  // Pick towards the pipeline
  output logic [2:0]  pick_valid,
  output logic [2:0]  pick_resume,
  output logic [2:0]  pick_final,
  output logic [2:0]  pick_preempt,
  output logic [5:0]  pick_block     [3],
  output logic [10:0] pick_length    [3],
  output logic [8:0]  pick_words     [3],
  output logic [2:0]  pick_sync,
  output logic [1:0]  pick_sync_tag  [3],

  // Entry removal towards the buffer manager
  output logic [2:0]  remove_valid,
  output logic [INDEX_BITS-1:0] remove_index [3]
);

  // Times are in 2 ns units (one core cycle is 5, one octet 4) and share the
  // pipeline's start estimates, so a TT frame is planned 68 units after the
  // trigger edge, where the pipeline places it. An RC frame on an idle line
  // is planned 93 units after the window, which allows five cycles of grant
  // wait. The margin covers one transmit cycle of phase and one of
  // synchronizer uncertainty between the RC and the TT start. The guard
  // covers the ticks that a positive correction adds before the trigger, at
  // most one in 256 cycles, so it is one tick per started 256 ticks of the
  // distance.
  localparam int TT_START_UNITS = 68;
  localparam int RC_START_UNITS = 93;
  localparam int MARGIN_UNITS   = 8;

  // ==========================================================================
  // Cluster length, learned at each boundary
  // ==========================================================================

  // The cluster length register lives in the top, so the partition takes the
  // last tick before each boundary instead. The first cycle after reset is
  // skipped, because the length is usually written during it. Until a later
  // cycle has ended, and in every cycle that the top flags as having a new
  // length, a trigger in the next cycle is treated as if that cycle began
  // now, which only shortens the window.
  logic [7:0]  previous_cycle;
  logic [19:0] previous_tick;
  logic [19:0] cluster_length;
  logic        cluster_length_learned;
  logic        cluster_length_known;
  logic        boundary_seen;

  // The flag is registered here to keep it off the distance compare. It
  // acts one cycle late, and the top raises it from the last tick of every
  // cycle to cover tick 0 of the next, which also hides the learned length
  // in the cycle in which it is updated.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_cycle         <= '0;
      previous_tick          <= '0;
      cluster_length         <= '0;
      cluster_length_learned <= 1'b0;
      cluster_length_known   <= 1'b0;
      boundary_seen          <= 1'b0;
    end else begin
      previous_cycle       <= time_cycle;
      previous_tick        <= time_tick;
      cluster_length_known <= cluster_length_learned && !time_length_changed;
      if (time_cycle != previous_cycle) begin
        cluster_length         <= previous_tick + 20'd1;
        cluster_length_learned <= boundary_seen;
        boundary_seen          <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Window per port
  // ==========================================================================

  logic [11:0] ticks_to_trigger [3];
  logic [13:0] backlog          [3];
  logic [10:0] fit_limit        [3];
  logic [2:0]  guard_wait;
  logic [20:0] cycle_left;

  assign cycle_left = cluster_length_known ? {1'b0, cluster_length} - {1'b0, time_tick} : 21'd0;

  for (genvar p = 0; p < 3; p++) begin : g_window
    logic [20:0] ahead_in_cycle;
    logic [20:0] this_cycle_distance;
    logic [20:0] next_cycle_distance;
    logic [20:0] armed_distance;
    logic [20:0] pending_distance;
    logic [11:0] armed_cycles;
    logic [11:0] pending_cycles;
    logic [15:0] trigger_units;
    logic [15:0] start_units;
    logic [4:0]  guard_ticks;
    logic [6:0]  guard_units;
    logic [14:0] slack;

    assign ahead_in_cycle      = {1'b0, trigger_tick[p]} - {1'b0, time_tick};
    assign this_cycle_distance = ahead_in_cycle[20] ? 21'd0 : ahead_in_cycle;
    assign next_cycle_distance = cycle_left + {1'b0, trigger_tick[p]};

    always_comb begin
      if (!trigger_armed[p]) begin
        armed_distance = '1;
      end else if (trigger_cycle[p] == time_cycle) begin
        armed_distance = this_cycle_distance;
      end else if (trigger_cycle[p] == time_cycle + 8'd1) begin
        armed_distance = next_cycle_distance;
      end else begin
        armed_distance = '1;
      end
    end

    // The next cluster cycle's first trigger, given while a mode switch is
    // pending or while the armed entry can lie beyond the current cycle,
    // counts from the boundary and can come before the armed one
    assign pending_distance = pending_armed[p] ? cycle_left + {1'b0, pending_tick[p]} : '1;

    // Both distances are saturated well beyond the longest frame before the
    // nearer one is chosen, which keeps the compare to 12 bits
    assign armed_cycles   = (armed_distance >= 21'd4095) ? '1 : armed_distance[11:0];
    assign pending_cycles = (pending_distance >= 21'd4095) ? '1 : pending_distance[11:0];

    // Stage 1: distance in cycles and queued line time, the latter saturated
    // as well
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        ticks_to_trigger[p] <= '0;
        backlog[p]          <= '0;
      end else begin
        if (!trigger_known[p]) begin
          ticks_to_trigger[p] <= '0;
        end else if (pending_cycles < armed_cycles) begin
          ticks_to_trigger[p] <= pending_cycles;
        end else begin
          ticks_to_trigger[p] <= armed_cycles;
        end
        if (line_ahead[p] >= 24'h800000) begin
          backlog[p] <= '0;
        end else if (line_ahead[p] >= 24'd16383) begin
          backlog[p] <= '1;
        end else begin
          backlog[p] <= line_ahead[p][13:0];
        end
      end
    end

    // Stage 2: longest frame, in octets, that ends with its interframe gap
    // and the guard before the TT frame starts (slack is counted in octets)
    assign trigger_units = {1'b0, ticks_to_trigger[p], 2'b00} + {4'd0, ticks_to_trigger[p]} + 16'(TT_START_UNITS);
    assign start_units   = (backlog[p] > 14'(RC_START_UNITS)) ? {2'b00, backlog[p]} : 16'(RC_START_UNITS);
    assign guard_ticks   = {1'b0, ticks_to_trigger[p][11:8]} + {4'd0, ticks_to_trigger[p][7:0] != 8'd0};
    assign guard_units   = {guard_ticks, 2'b00} + {2'b00, guard_ticks};
    assign slack         = 15'(({1'b0, trigger_units} - {1'b0, start_units} - 17'(MARGIN_UNITS + 24 * 4)
                              - {10'd0, guard_units}) >> 2);

    // The guard drops a tick once the distance reaches a multiple of 256,
    // while the limit stays as it is as long as the queued line time covers
    // the planned RC start. A cut picked before that drop is shorter than
    // needed, so gap fit waits for it when the line time ahead allows.
    logic [13:0] wait_units;

    assign wait_units = {4'd0, ticks_to_trigger[p][7:0], 2'b00} + {6'd0, ticks_to_trigger[p][7:0]}
                      + 14'(RC_START_UNITS);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        guard_wait[p] <= 1'b0;
      else
        guard_wait[p] <= ticks_to_trigger[p][7:0] != 8'd0 && wait_units <= backlog[p];
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        fit_limit[p] <= '0;
      end else if (slack[14]) begin
        fit_limit[p] <= '0;
      end else if (slack >= 15'd2047) begin
        fit_limit[p] <= '1;
      end else begin
        fit_limit[p] <= slack[10:0];
      end
    end
  end

  // ==========================================================================
  // Entry flags, one cycle behind the queue
  // ==========================================================================

  // Eligibility is registered with the other flags, because a flag that ran
  // ahead of them would pair a new entry with the old entry's fit. Only the
  // oldest queued frame of a VL is eligible, so frames of a VL keep order.

  logic [RC_QUEUE_DEPTH-1:0] entry_eligible [3];
  logic [RC_QUEUE_DEPTH-1:0] entry_fits     [3];
  logic [RC_QUEUE_DEPTH-1:0] entry_cuttable [3];
  logic [2:0]                cut_possible;
  logic [2:0]                flag_preempt;
  logic [2:0]                flag_wait;
  logic [10:0]               flag_limit     [3];

  for (genvar p = 0; p < 3; p++) begin : g_flags
    for (genvar i = 0; i < RC_QUEUE_DEPTH; i++) begin : g_entry
      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          entry_eligible[p][i] <= 1'b0;
          entry_fits[p][i]     <= 1'b0;
          entry_cuttable[p][i] <= 1'b0;
        end else begin
          entry_eligible[p][i] <= queue_valid[p][i] && queue_ready[p][i] && queue_head[p][i];
          entry_fits[p][i]     <= queue_length[p][i] <= fit_limit[p];
          entry_cuttable[p][i] <= queue_length[p][i] >= 11'd120;
        end
      end
    end

    // A first fragment needs room for 60 octets and its mCRC. The limit the
    // flags were judged on is kept with them, because the cut must be sized
    // from that limit: a fresher, smaller one could cut under 60 octets. The
    // preempt bit they were judged on is kept as well.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        cut_possible[p] <= 1'b0;
        flag_preempt[p] <= 1'b0;
        flag_wait[p]    <= 1'b0;
        flag_limit[p]   <= '0;
      end else begin
        cut_possible[p] <= port_preempt[p] && fit_limit[p] >= 11'd60;
        flag_preempt[p] <= port_preempt[p];
        flag_wait[p]    <= guard_wait[p];
        flag_limit[p]   <= fit_limit[p];
      end
    end
  end

  // ==========================================================================
  // Stage A: choose the entry
  // ==========================================================================

  logic [2:0]  stage_a_valid;
  logic [2:0]  stage_a_resume;
  logic [2:0]  stage_a_fits;
  logic [2:0]  stage_a_preempt;
  logic [INDEX_BITS-1:0] stage_a_index [3];
  logic [10:0] stage_a_limit [3];

  for (genvar p = 0; p < 3; p++) begin : g_stage_a
    logic [RC_QUEUE_DEPTH-1:0] candidates;
    logic [INDEX_BITS-1:0]     oldest;
    logic                      found;
    logic                      whole_found;
    logic                      resume_fits;
    logic                      resume_cuttable;
    logic                      idle;

    assign candidates = entry_eligible[p] & (entry_fits[p] | (entry_cuttable[p] & {RC_QUEUE_DEPTH{cut_possible[p]}}));

    always_comb begin
      oldest = '0;
      found  = 1'b0;
      for (int i = RC_QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (candidates[i]) begin
          oldest = INDEX_BITS'(i);
          found  = 1'b1;
        end
      end
    end

    // A frame that would only be cut waits for the guard to drop
    assign whole_found     = |(entry_eligible[p] & entry_fits[p]);
    assign resume_fits     = suspended_octets[p] <= fit_limit[p];
    // A preempted frame is finished with continuations whatever the port's
    // enable and preempt bits have become since it started
    assign resume_cuttable = fit_limit[p] >= 11'd60 && suspended_octets[p] >= 11'd120;
    assign idle            = (port_enable[p] || suspended[p]) && !port_reset && trigger_known[p] && !express_busy[p]
                          && !rc_busy[p] && !stage_a_valid[p] && !pick_valid[p];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stage_a_valid[p]   <= 1'b0;
        stage_a_resume[p]  <= 1'b0;
        stage_a_fits[p]    <= 1'b0;
        stage_a_preempt[p] <= 1'b0;
        stage_a_index[p]   <= '0;
        stage_a_limit[p]   <= '0;
      end else begin
        stage_a_valid[p]   <= idle && (suspended[p] ? (resume_fits || resume_cuttable)
                                                    : found && (whole_found || !flag_wait[p]));
        stage_a_resume[p]  <= suspended[p];
        stage_a_fits[p]    <= suspended[p] ? resume_fits : entry_fits[p][oldest];
        stage_a_preempt[p] <= flag_preempt[p];
        stage_a_index[p]   <= oldest;
        stage_a_limit[p]   <= suspended[p] ? fit_limit[p] : flag_limit[p];
      end
    end
  end

  // ==========================================================================
  // Stage B: read the entry and size the fragment
  // ==========================================================================

  for (genvar p = 0; p < 3; p++) begin : g_stage_b
    logic [10:0] length;
    logic [8:0]  whole_words;
    logic [8:0]  window_words;
    logic [8:0]  remainder_words;
    logic [8:0]  cut_words;

    assign length          = stage_a_resume[p] ? suspended_octets[p] : queue_length[p][stage_a_index[p]];
    assign whole_words     = 9'((length + 11'd3) >> 2);
    assign window_words    = stage_a_limit[p][10:2];
    assign remainder_words = 9'((length - 11'd60) >> 2);
    assign cut_words       = (window_words < remainder_words) ? window_words : remainder_words;

    // The frame takes the port's mode of this cycle. A pick whose flags were
    // judged on the other mode is dropped and made again, because a
    // PORT_CONTROL write landing in between would otherwise send a frame
    // sized as a cut with the express kind, or the reverse.
    logic mode_kept;

    assign mode_kept = stage_a_resume[p] || stage_a_preempt[p] == port_preempt[p];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        pick_valid[p]    <= 1'b0;
        pick_resume[p]   <= 1'b0;
        pick_final[p]    <= 1'b0;
        pick_preempt[p]  <= 1'b0;
        pick_block[p]    <= '0;
        pick_length[p]   <= '0;
        pick_words[p]    <= '0;
        pick_sync[p]     <= 1'b0;
        pick_sync_tag[p] <= '0;
        remove_valid[p]  <= 1'b0;
        remove_index[p]  <= '0;
      end else begin
        pick_valid[p]    <= stage_a_valid[p] && mode_kept && !port_reset;
        pick_resume[p]   <= stage_a_resume[p];
        pick_final[p]    <= stage_a_fits[p];
        pick_preempt[p]  <= port_preempt[p];
        pick_block[p]    <= queue_block[p][stage_a_index[p]];
        pick_length[p]   <= length;
        pick_words[p]    <= stage_a_fits[p] ? whole_words : cut_words;
        pick_sync[p]     <= queue_sync[p][stage_a_index[p]] && !stage_a_resume[p];
        pick_sync_tag[p] <= queue_sync_tag[p][stage_a_index[p]];
        remove_valid[p]  <= stage_a_valid[p] && !stage_a_resume[p] && mode_kept && !port_reset;
        remove_index[p]  <= stage_a_index[p];
      end
    end
  end

endmodule
