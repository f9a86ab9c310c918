// ============================================================================
// schedule_sequencer.sv: schedule walk, triggers and TT start strobes
// ============================================================================

module schedule_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  // Core reset or the core side of the transmit reset: clears the start
  // strobes, so that no strobe of a frame taken before a transmit reset
  // crosses to clk_tx after its release
  input  logic        strobe_reset_n,

  // Global time
  input  logic [19:0] time_tick,
  input  logic [7:0]  time_cycle,
  input  logic        time_mode,
  input  logic        time_pending_mode,
  input  logic        time_switch,
  input  logic        time_valid,

  input  logic [2:0]  port_enable,
  input  logic [2:0]  port_blocked,
  input  logic [7:0]  slot_full [3],

  // Schedule writes from configuration
  input  logic        config_write,
  input  logic [8:0]  config_address,
  input  logic [63:0] config_data,
  output logic        config_done,

  // Schedule SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_write_data,
  // Entry bits 38:0 are zero by format and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Trigger results
  output logic [2:0]  take,
  output logic [2:0]  take_slot [3],
  output logic [2:0]  missed,
  output logic [9:0]  missed_detail [3],
  output logic [2:0]  start_strobe,

  // Next trigger towards gap fit
  output logic [2:0]  trigger_armed,
  output logic [2:0]  trigger_known,
  output logic [19:0] trigger_tick  [3],
  output logic [7:0]  trigger_cycle [3],
  output logic [2:0]  pending_armed,
  output logic [19:0] pending_tick  [3]
);

  // Shortest CLUSTER_LENGTH that a write can set
  localparam logic [19:0] MINIMUM_LENGTH = 20'd1401;

  // ==========================================================================
  // Boundary and mode switch
  // ==========================================================================

  logic [7:0] previous_cycle;
  logic       previous_mode;
  logic       boundary;
  logic       switch_now;
  logic       next_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_cycle <= '0;
      previous_mode  <= 1'b0;
    end else begin
      previous_cycle <= time_cycle;
      previous_mode  <= time_mode;
    end
  end

  assign boundary   = time_cycle != previous_cycle;
  assign switch_now = boundary && time_mode != previous_mode;
  assign next_mode  = time_switch ? time_pending_mode : time_mode;

  // ==========================================================================
  // Read requests and the SRAM pipeline
  // ==========================================================================

  logic       load_request     [3];
  logic [5:0] load_index       [3];
  logic [7:0] load_cycle       [3];
  logic       load_mode        [3];
  logic       prefetch_request [3];
  logic       generation       [3];

  logic       issue_valid;
  logic       issue_prefetch;
  logic [1:0] issue_port;
  logic [8:0] issue_address;
  logic       issue_write;
  logic       pending_config;

  always_comb begin
    issue_valid    = 1'b0;
    issue_prefetch = 1'b0;
    issue_port     = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if (prefetch_request[p]) begin
        issue_valid    = 1'b1;
        issue_prefetch = 1'b1;
        issue_port     = 2'(p);
      end
    end
    for (int p = 2; p >= 0; p--) begin
      if (load_request[p]) begin
        issue_valid    = 1'b1;
        issue_prefetch = 1'b0;
        issue_port     = 2'(p);
      end
    end
  end

  assign issue_address = issue_prefetch ? {next_mode, issue_port, 6'd0}
                                        : {load_mode[issue_port], issue_port, load_index[issue_port]};
  assign issue_write   = config_write && !issue_valid && !pending_config && !config_done;

  logic        access_valid;
  logic        access_prefetch;
  logic [1:0]  access_port;
  logic        access_generation;
  logic        access_mode;
  logic        read_valid;
  logic        read_prefetch;
  logic [1:0]  read_port;
  logic        read_generation;
  logic        read_mode;
  logic        data_valid;
  logic        data_prefetch;
  logic [1:0]  data_port;
  logic        data_generation;
  logic        data_mode;
  logic [63:39] data;

  // The macro's pins come from registers without the asynchronous reset, so
  // that a reset asserted just ahead of an edge cannot move them inside the
  // macro's setup and hold window and corrupt a kept entry. Every request
  // behind them is cleared by the reset, so they load idle values at the
  // first edge in reset.
  always_ff @(posedge clock) begin
    sram_enable     <= issue_valid || issue_write;
    sram_write      <= issue_write;
    sram_address    <= issue_write ? config_address : issue_address;
    sram_write_data <= config_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_config    <= 1'b0;
      config_done       <= 1'b0;
      access_valid      <= 1'b0;
      access_prefetch   <= 1'b0;
      access_port       <= '0;
      access_generation <= 1'b0;
      access_mode       <= 1'b0;
      read_valid        <= 1'b0;
      read_prefetch     <= 1'b0;
      read_port         <= '0;
      read_generation   <= 1'b0;
      read_mode         <= 1'b0;
      data_valid        <= 1'b0;
      data_prefetch     <= 1'b0;
      data_port         <= '0;
      data_generation   <= 1'b0;
      data_mode         <= 1'b0;
      data              <= '0;
    end else begin
      pending_config    <= issue_write;
      config_done       <= pending_config;
      access_valid      <= issue_valid;
      access_prefetch   <= issue_prefetch;
      access_port       <= issue_port;
      access_generation <= generation[issue_port];
      access_mode       <= issue_address[8];
      read_valid        <= access_valid;
      read_prefetch     <= access_prefetch;
      read_port         <= access_port;
      read_generation   <= access_generation;
      read_mode         <= access_mode;
      data_valid        <= read_valid;
      data_prefetch     <= read_prefetch;
      data_port         <= read_port;
      data_generation   <= read_generation;
      data_mode         <= read_mode;
      data              <= sram_read_data[63:39];
    end
  end

  logic        entry_valid;
  logic        entry_last;
  logic [19:0] entry_tick;
  logic [2:0]  entry_slot;

  assign entry_valid = data[63];
  assign entry_last  = data[62];
  assign entry_tick  = data[61:42];
  assign entry_slot  = data[41:39];

  // ==========================================================================
  // Per-port walk
  // ==========================================================================

  logic       fire       [3];
  logic [9:0] fire_entry [3];

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic        walking;
    logic        walking_previous;
    logic        armed_valid;
    logic        armed_last;
    logic [19:0] armed_tick;
    logic [2:0]  armed_slot;
    logic [7:0]  armed_cycle;
    logic [5:0]  armed_index;
    logic        prefetch_valid;
    logic        prefetch_mode;
    logic        prefetch_entry;
    logic        prefetch_last;
    logic [19:0] prefetch_tick;
    logic [2:0]  prefetch_slot;
    logic        read_pending;
    logic        starting;

    logic        current_valid;
    logic        current_last;
    logic [19:0] current_tick;
    logic [2:0]  current_slot;
    logic [7:0]  current_cycle;
    logic [5:0]  current_index;
    logic        fire_now;
    logic        response;
    logic        issued;
    logic        copy_next;
    logic        copy_active;
    logic        restart_now;
    logic        take_copy;

    assign walking  = port_enable[p] && time_valid;
    assign response = data_valid && data_port == 2'(p) && data_generation == generation[p];
    assign issued   = issue_valid && issue_port == 2'(p);

    // The prefetch register holds index 0 of the list that the next cluster
    // cycle starts, tagged with its mode
    assign copy_next   = prefetch_valid && prefetch_mode == next_mode;
    assign copy_active = prefetch_valid && prefetch_mode == time_mode;

    // A boundary that finds the port's walk still in the cycle that ended,
    // as after an entry beyond the cycle's length, restarts the list from
    // the prefetch register, so that index 0 fires on time
    assign restart_now = boundary && walking_previous && !starting && copy_active
                      && !(armed_valid && armed_cycle == time_cycle);
    assign take_copy   = switch_now || restart_now;

    // The prefetched entry replaces the armed one in the cycle of the switch
    // or the restart
    always_comb begin
      if (take_copy) begin
        current_valid = copy_active && prefetch_entry;
        current_last  = prefetch_last;
        current_tick  = prefetch_tick;
        current_slot  = prefetch_slot;
        current_cycle = time_cycle;
        current_index = 6'd0;
      end else begin
        current_valid = armed_valid;
        current_last  = armed_last;
        current_tick  = armed_tick;
        current_slot  = armed_slot;
        current_cycle = armed_cycle;
        current_index = armed_index;
      end
    end

    assign fire_now = walking && current_valid && current_cycle == time_cycle && time_tick >= current_tick;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        walking_previous <= 1'b0;
        armed_valid      <= 1'b0;
        armed_last       <= 1'b0;
        armed_tick       <= '0;
        armed_slot       <= '0;
        armed_cycle      <= '0;
        armed_index      <= '0;
        load_request[p]  <= 1'b0;
        load_index[p]    <= '0;
        load_cycle[p]    <= '0;
        load_mode[p]     <= 1'b0;
        generation[p]    <= 1'b0;
        read_pending     <= 1'b0;
        starting         <= 1'b0;
        fire[p]          <= 1'b0;
        fire_entry[p]    <= '0;
      end else begin
        walking_previous <= walking;
        // A port enabled in the cycle of a switch must not fire the prefetched
        // entry, because it starts from its own read of index 0. The walk
        // below already gives the enable priority over the fire.
        fire[p]          <= fire_now && walking_previous;
        if (fire_now) begin
          fire_entry[p] <= {time_mode, current_index, current_slot};
        end

        if (issued && !issue_prefetch) begin
          load_request[p] <= 1'b0;
          read_pending    <= 1'b1;
        end

        // A switch arms every port from its prefetch register
        if (switch_now) begin
          starting <= 1'b0;
        end

        if (!walking) begin
          armed_valid     <= 1'b0;
          load_request[p] <= 1'b0;
          read_pending    <= 1'b0;
          starting        <= 1'b0;
          generation[p]   <= !generation[p];
        end else if (!walking_previous) begin
          starting        <= 1'b1;
          load_request[p] <= 1'b1;
          load_index[p]   <= 6'd0;
          load_cycle[p]   <= time_cycle + 8'd1;
          load_mode[p]    <= next_mode;
        end else if (fire_now) begin
          armed_valid     <= 1'b0;
          load_request[p] <= 1'b1;
          if (current_last || current_index == 6'd63) begin
            load_index[p] <= 6'd0;
            load_cycle[p] <= time_cycle + 8'd1;
            load_mode[p]  <= next_mode;
          end else begin
            load_index[p] <= current_index + 6'd1;
            load_cycle[p] <= time_cycle;
            load_mode[p]  <= time_mode;
          end
          if (take_copy) begin
            generation[p] <= !generation[p];
            read_pending  <= 1'b0;
          end
        end else if (take_copy) begin
          armed_valid     <= current_valid;
          armed_last      <= prefetch_last;
          armed_tick      <= prefetch_tick;
          armed_slot      <= prefetch_slot;
          armed_cycle     <= time_cycle;
          armed_index     <= 6'd0;
          load_request[p] <= !copy_active;
          load_index[p]   <= 6'd0;
          load_cycle[p]   <= time_cycle;
          load_mode[p]    <= time_mode;
          generation[p]   <= !generation[p];
          read_pending    <= 1'b0;
        end else if (boundary && armed_valid && armed_cycle != time_cycle) begin
          // Without the prefetch register the list restarts, late, within
          // the new cycle
          armed_valid     <= 1'b0;
          load_request[p] <= 1'b1;
          load_index[p]   <= 6'd0;
          load_cycle[p]   <= time_cycle;
          load_mode[p]    <= time_mode;
        end else if (boundary && !armed_valid && !load_request[p] && !read_pending) begin
          // An empty list is read again at every boundary
          load_request[p] <= 1'b1;
          load_index[p]   <= 6'd0;
          load_cycle[p]   <= time_cycle;
          load_mode[p]    <= time_mode;
        end else if (response && !data_prefetch) begin
          read_pending <= 1'b0;
          starting     <= 1'b0;
          if (entry_valid) begin
            armed_valid <= 1'b1;
            armed_last  <= entry_last;
            armed_tick  <= entry_tick;
            armed_slot  <= entry_slot;
            armed_index <= load_index[p];
            // The first entry after an enable is armed for the cycle after
            // the one in which it is read, so that a read that ends after the
            // boundary never fires it late
            if (starting) begin
              armed_cycle <= time_cycle + 8'd1;
            end else begin
              armed_cycle <= load_cycle[p];
            end
          end else if (load_index[p] != 6'd0) begin
            load_request[p] <= 1'b1;
            load_index[p]   <= 6'd0;
            load_cycle[p]   <= load_cycle[p] + 8'd1;
            load_mode[p]    <= next_mode;
          end
        end
      end
    end

    // Prefetch of index 0 of the next cluster cycle's mode, read again only
    // when that mode changes
    logic prefetch_busy;
    logic prefetch_landing;

    assign prefetch_landing = data_valid && data_prefetch && data_port == 2'(p);
    assign prefetch_busy    = prefetch_request[p] || (issued && issue_prefetch) || prefetch_landing
                           || (access_valid && access_prefetch && access_port == 2'(p))
                           || (read_valid && read_prefetch && read_port == 2'(p));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        prefetch_request[p] <= 1'b0;
        prefetch_valid      <= 1'b0;
        prefetch_mode       <= 1'b0;
        prefetch_entry      <= 1'b0;
        prefetch_last       <= 1'b0;
        prefetch_tick       <= '0;
        prefetch_slot       <= '0;
      end else begin
        if (issued && issue_prefetch) begin
          prefetch_request[p] <= 1'b0;
        end
        if (prefetch_landing) begin
          prefetch_valid <= 1'b1;
          prefetch_mode  <= data_mode;
          prefetch_entry <= entry_valid;
          prefetch_last  <= entry_last;
          prefetch_tick  <= entry_tick;
          prefetch_slot  <= entry_slot;
        end else if (!copy_next && !prefetch_busy) begin
          prefetch_request[p] <= 1'b1;
        end
      end
    end

    // From the switch flag until the pending mode's first entry has landed,
    // the port's next trigger is unknown, as during any entry read, and again
    // in the cycle of a switch or a restart, while the armed registers still
    // hold the entry that the prefetched one replaces. It is also unknown in
    // the cycle of an enable, before the read of index 0 is requested. An
    // entry armed for the next cluster cycle is hidden while the switch is
    // pending, because the switch replaces it.
    //
    // Index 0 of the next cluster cycle goes to gap fit as a second trigger
    // while a switch is pending, and while the armed entry lies in the
    // current cycle at a tick that the shortest legal cycle does not reach,
    // because the cycle can end before it. Gap fit plans against the nearer
    // of the two.
    assign trigger_armed[p] = walking && armed_valid && !(time_switch && armed_cycle != time_cycle);
    assign trigger_known[p] = !walking || (walking_previous && !load_request[p] && !read_pending && copy_next
                                           && !take_copy);
    assign trigger_tick[p]  = armed_tick;
    assign trigger_cycle[p] = armed_cycle;
    assign pending_armed[p] = walking && copy_next && prefetch_entry
                           && (time_switch || (armed_valid && armed_cycle == time_cycle
                                               && armed_tick >= MINIMUM_LENGTH));
    assign pending_tick[p]  = prefetch_tick;
  end

  // ==========================================================================
  // Take or miss, and the start strobe nine cycles after the trigger
  // ==========================================================================

  // The strobe is a two-cycle pulse rather than a toggle, so that a reset of
  // either side leaves both ends of the crossing at zero. The delay chain and
  // the strobe are cleared from the assertion of either reset: a transmit
  // reset drops the taken frame's words, and a strobe still on its way would
  // start a frame with nothing to send once the transmit side is released.
  // No take happens while the core side sees the transmit reset
  // (port_blocked), which lasts beyond the release of strobe_reset_n.
  for (genvar p = 0; p < 3; p++) begin : g_take
    logic [8:0] delay;

    assign take[p]      = fire[p] && slot_full[p][fire_entry[p][2:0]] && !port_blocked[p];
    assign take_slot[p] = fire_entry[p][2:0];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        missed[p]        <= 1'b0;
        missed_detail[p] <= '0;
      end else begin
        missed[p]        <= fire[p] && !take[p];
        missed_detail[p] <= fire_entry[p];
      end
    end

    always_ff @(posedge clock or negedge strobe_reset_n) begin
      if (!strobe_reset_n) begin
        delay           <= '0;
        start_strobe[p] <= 1'b0;
      end else begin
        delay           <= {delay[7:0], take[p]};
        start_strobe[p] <= delay[7] || delay[8];
      end
    end
  end

endmodule
