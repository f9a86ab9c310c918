// ============================================================================
// egress_partition.sv: three-port egress partition with pin registers
// ============================================================================

module egress_partition #(
  parameter int RC_QUEUE_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,

  input  logic        ingress_valid,
  input  logic        ingress_first,
  input  logic        ingress_last,
  input  logic [31:0] ingress_data,
  output logic        ingress_credit,

  output logic [7:0]  tx0_data,
  output logic [7:0]  tx1_data,
  output logic [7:0]  tx2_data,
  output logic        tx0_enable,
  output logic        tx1_enable,
  output logic        tx2_enable,
  output logic        tx0_error,
  output logic        tx1_error,
  output logic        tx2_error,

  input  logic [19:0] time_tick,
  input  logic [7:0]  time_cycle,
  input  logic        time_mode,
  input  logic        time_pending_mode,
  input  logic        time_switch,
  input  logic        time_length_changed,
  input  logic        time_valid,

  input  logic        config_valid,
  input  logic [15:0] config_address,
  input  logic [63:0] config_data,
  output logic        config_done,

  output logic        manage_request,
  input  logic        manage_grant,
  output logic        manage_valid,
  output logic        manage_first,
  output logic        manage_last,
  output logic [31:0] manage_data,

  input  logic [3:0]  status_address,
  output logic [15:0] status_data,
  output logic        status_event_valid,
  output logic [15:0] status_event,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0] scan_out,
  input  logic        scan_enable,
  input  logic        scan_mode
);

  localparam int INDEX_BITS = $clog2(RC_QUEUE_DEPTH);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic tx_reset_n;
  logic tx_reset_core_n;
  logic core_reset_tx_n;
  logic fifo_core_reset_n;
  logic fifo_tx_reset_n;
  logic tx_side_up;
  logic core_side_up;
  logic port_reset;
  logic core_in_reset;

  reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_tx_reset (
    .clock       (clk_tx),
    .reset_n_in  (rst_tx_n),
    .scan_mode   (scan_mode),
    .reset_n_out (tx_reset_n)
  );

  reset_sync u_tx_reset_core (
    .clock       (clk_core),
    .reset_n_in  (rst_tx_n),
    .scan_mode   (scan_mode),
    .reset_n_out (tx_reset_core_n)
  );

  reset_sync u_core_reset_tx (
    .clock       (clk_tx),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_tx_n)
  );

  // Each FIFO side is held while either domain is in reset
  assign fifo_core_reset_n = core_reset_n & tx_reset_core_n;
  assign fifo_tx_reset_n   = tx_reset_n & core_reset_tx_n;

  sync_cell u_tx_side_sync (
    .clock    (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (tx_reset_core_n),
    .data_out (tx_side_up)
  );

  sync_cell u_core_side_sync (
    .clock    (clk_tx),
    .reset_n  (tx_reset_n),
    .data_in  (core_reset_tx_n),
    .data_out (core_side_up)
  );

  assign port_reset    = !tx_side_up;
  assign core_in_reset = !core_side_up;

  // ==========================================================================
  // Input pin registers
  // ==========================================================================

  logic        ingress_valid_pin;
  logic        ingress_first_pin;
  logic        ingress_last_pin;
  logic [31:0] ingress_data_pin;
  logic [19:0] time_tick_pin;
  logic [7:0]  time_cycle_pin;
  logic        time_mode_pin;
  logic        time_pending_mode_pin;
  logic        time_switch_pin;
  logic        time_length_changed_pin;
  logic        time_valid_pin;
  logic        config_valid_pin;
  logic [15:0] config_address_pin;
  logic [63:0] config_data_pin;
  logic        manage_grant_pin;
  logic [3:0]  status_address_pin;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ingress_valid_pin       <= 1'b0;
      ingress_first_pin       <= 1'b0;
      ingress_last_pin        <= 1'b0;
      ingress_data_pin        <= '0;
      time_tick_pin           <= '0;
      time_cycle_pin          <= '0;
      time_mode_pin           <= 1'b0;
      time_pending_mode_pin   <= 1'b0;
      time_switch_pin         <= 1'b0;
      time_length_changed_pin <= 1'b0;
      time_valid_pin          <= 1'b0;
      config_valid_pin        <= 1'b0;
      config_address_pin      <= '0;
      config_data_pin         <= '0;
      manage_grant_pin        <= 1'b0;
      status_address_pin      <= '0;
    end else begin
      ingress_valid_pin       <= ingress_valid;
      ingress_first_pin       <= ingress_first;
      ingress_last_pin        <= ingress_last;
      ingress_data_pin        <= ingress_data;
      time_tick_pin           <= time_tick;
      time_cycle_pin          <= time_cycle;
      time_mode_pin           <= time_mode;
      time_pending_mode_pin   <= time_pending_mode;
      time_switch_pin         <= time_switch;
      time_length_changed_pin <= time_length_changed;
      time_valid_pin          <= time_valid;
      config_valid_pin        <= config_valid;
      config_address_pin      <= config_address;
      config_data_pin         <= config_data;
      manage_grant_pin        <= manage_grant;
      status_address_pin      <= status_address;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        schedule_write;
  logic [8:0]  schedule_address;
  logic [63:0] schedule_data;
  logic        schedule_done;
  logic        interval_write;
  logic [7:0]  interval_link;
  logic [10:0] interval_bag;
  logic        interval_done;
  logic [2:0]  port_enable;
  logic [2:0]  port_preempt;
  logic        config_done_core;

  config_port u_config_port (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .config_valid     (config_valid_pin),
    .config_address   (config_address_pin),
    .config_data      (config_data_pin),
    .config_done      (config_done_core),
    .schedule_write   (schedule_write),
    .schedule_address (schedule_address),
    .schedule_data    (schedule_data),
    .schedule_done    (schedule_done),
    .interval_write   (interval_write),
    .interval_link    (interval_link),
    .interval_bag     (interval_bag),
    .interval_done    (interval_done),
    .port_enable      (port_enable),
    .port_preempt     (port_preempt)
  );

  // ==========================================================================
  // Buffer manager and frame buffers
  // ==========================================================================

  logic                      ingress_credit_core;
  logic [23:0]               now_units;
  logic [2:0]                buffer_write;
  logic [9:0]                buffer_write_address;
  logic [31:0]               buffer_write_data;
  logic [2:0]                buffer_read;
  logic [9:0]                buffer_read_address;
  logic [31:0]               buffer_read_data [3];
  logic [2:0]                free_valid;
  logic [5:0]                free_block     [3];
  logic [2:0]                free_rc;
  logic [2:0]                lookup_request;
  logic [5:0]                lookup_block   [3];
  logic [5:0]                lookup_next    [3];
  logic [47:0]               sync_clock     [3][4];
  logic [23:0]               sync_arrival   [3][4];
  logic [3:0]                sync_release   [3];
  logic [7:0]                slot_full      [3];
  logic [2:0]                take;
  logic [2:0]                take_slot      [3];
  logic [5:0]                take_block     [3];
  logic [10:0]               take_length    [3];
  logic [2:0]                take_sync;
  logic [1:0]                take_sync_tag  [3];
  logic [RC_QUEUE_DEPTH-1:0] queue_valid    [3];
  logic [10:0]               queue_length   [3][RC_QUEUE_DEPTH];
  logic [RC_QUEUE_DEPTH-1:0] queue_ready    [3];
  logic [5:0]                queue_block    [3][RC_QUEUE_DEPTH];
  logic                      queue_sync     [3][RC_QUEUE_DEPTH];
  logic [1:0]                queue_sync_tag [3][RC_QUEUE_DEPTH];
  logic [RC_QUEUE_DEPTH-1:0] queue_head     [3];
  logic [2:0]                remove_valid;
  logic [INDEX_BITS-1:0]     remove_index   [3];
  logic                      admit_valid;
  logic [7:0]                admit_link;
  logic                      eligible_valid;
  logic                      eligible_now;
  logic                      eligible_fresh;
  logic [19:0]               eligible_time;
  logic [10:0]               eligible_bag;
  logic [19:0]               interval_now;
  logic [2:0]                departure_valid;
  logic [23:0]               departure_start;
  logic [2:0]                departure_request;
  logic [7:0]                departure_link [3];
  logic [19:0]               departure_last [3];
  logic [2:0]                departure_grant;
  logic                      manage_request_core;
  logic                      manage_valid_core;
  logic                      manage_first_core;
  logic                      manage_last_core;
  logic [31:0]               manage_data_core;
  logic [2:0]                dropped;
  logic                      frame_event_valid;
  logic [3:0]                frame_event_code;
  logic [1:0]                frame_event_port;
  logic [9:0]                frame_event_detail;

  buffer_manager #(
    .RC_QUEUE_DEPTH (RC_QUEUE_DEPTH)
  ) u_buffer_manager (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .ingress_valid   (ingress_valid_pin),
    .ingress_first   (ingress_first_pin),
    .ingress_last    (ingress_last_pin),
    .ingress_data    (ingress_data_pin),
    .ingress_credit  (ingress_credit_core),
    .port_enable     (port_enable),
    .now_units       (now_units),
    .write_enable    (buffer_write),
    .write_address   (buffer_write_address),
    .write_data      (buffer_write_data),
    .free_valid      (free_valid),
    .free_block      (free_block),
    .free_rc         (free_rc),
    .lookup_request  (lookup_request),
    .lookup_block    (lookup_block),
    .lookup_next     (lookup_next),
    .sync_clock      (sync_clock),
    .sync_arrival    (sync_arrival),
    .sync_release    (sync_release),
    .slot_full       (slot_full),
    .take            (take),
    .take_slot       (take_slot),
    .take_block      (take_block),
    .take_length     (take_length),
    .take_sync       (take_sync),
    .take_sync_tag   (take_sync_tag),
    .queue_valid     (queue_valid),
    .queue_length    (queue_length),
    .queue_ready     (queue_ready),
    .queue_block     (queue_block),
    .queue_sync      (queue_sync),
    .queue_sync_tag  (queue_sync_tag),
    .queue_head      (queue_head),
    .remove_valid    (remove_valid),
    .remove_index    (remove_index),
    .admit_valid     (admit_valid),
    .admit_link      (admit_link),
    .eligible_valid  (eligible_valid),
    .eligible_now    (eligible_now),
    .eligible_fresh  (eligible_fresh),
    .eligible_time   (eligible_time),
    .eligible_bag    (eligible_bag),
    .interval_now    (interval_now),
    .departure_valid   (departure_valid),
    .departure_start   (departure_start),
    .departure_request (departure_request),
    .departure_link    (departure_link),
    .departure_last    (departure_last),
    .departure_grant   (departure_grant),
    .manage_request  (manage_request_core),
    .manage_grant    (manage_grant_pin),
    .manage_valid    (manage_valid_core),
    .manage_first    (manage_first_core),
    .manage_last     (manage_last_core),
    .manage_data     (manage_data_core),
    .dropped         (dropped),
    .event_valid     (frame_event_valid),
    .event_code      (frame_event_code),
    .event_port      (frame_event_port),
    .event_detail    (frame_event_detail)
  );

  sram_2p_1024x32 u_frame_buffer0 (
    .clock         (clk_core),
    .write_enable  (buffer_write[0]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read[0]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[0])
  );

  sram_2p_1024x32 u_frame_buffer1 (
    .clock         (clk_core),
    .write_enable  (buffer_write[1]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read[1]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[1])
  );

  sram_2p_1024x32 u_frame_buffer2 (
    .clock         (clk_core),
    .write_enable  (buffer_write[2]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_enable   (buffer_read[2]),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[2])
  );

  // ==========================================================================
  // RC regulator and interval SRAM
  // ==========================================================================

  logic        interval_enable;
  logic        interval_sram_write;
  logic [7:0]  interval_address;
  logic [31:0] interval_write_data;
  logic [31:0] interval_write_mask;
  logic [31:0] interval_read_data;

  // The regulator counts 32 ns steps of the pipeline's 2 ns time
  assign interval_now = now_units[23:4];

  rc_regulator u_rc_regulator (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .interval_now    (interval_now),
    .admit_valid     (admit_valid),
    .admit_link      (admit_link),
    .eligible_valid  (eligible_valid),
    .eligible_now    (eligible_now),
    .eligible_fresh  (eligible_fresh),
    .eligible_time   (eligible_time),
    .eligible_bag    (eligible_bag),
    .departure_request (departure_request),
    .departure_link    (departure_link),
    .departure_last    (departure_last),
    .departure_grant   (departure_grant),
    .config_write    (interval_write),
    .config_link     (interval_link),
    .config_bag      (interval_bag),
    .config_done     (interval_done),
    .sram_enable     (interval_enable),
    .sram_write      (interval_sram_write),
    .sram_address    (interval_address),
    .sram_write_data (interval_write_data),
    .sram_write_mask (interval_write_mask),
    .sram_read_data  (interval_read_data)
  );

  sram_1p_256x32 u_interval (
    .clock      (clk_core),
    .enable     (interval_enable),
    .write      (interval_sram_write),
    .address    (interval_address),
    .write_data (interval_write_data),
    .write_mask (interval_write_mask),
    .read_data  (interval_read_data)
  );

  // ==========================================================================
  // Schedule sequencer and schedule SRAM
  // ==========================================================================

  logic        schedule_enable;
  logic        schedule_sram_write;
  logic [8:0]  schedule_sram_address;
  logic [63:0] schedule_write_data;
  logic [63:0] schedule_read_data;
  logic [2:0]  port_blocked;
  logic [2:0]  missed;
  logic [9:0]  missed_detail [3];
  logic [2:0]  start_strobe;
  logic [2:0]  trigger_armed;
  logic [2:0]  trigger_known;
  logic [19:0] trigger_tick  [3];
  logic [7:0]  trigger_cycle [3];
  logic [2:0]  pending_armed;
  logic [19:0] pending_tick  [3];

  schedule_sequencer u_schedule_sequencer (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .strobe_reset_n    (fifo_core_reset_n),
    .time_tick         (time_tick_pin),
    .time_cycle        (time_cycle_pin),
    .time_mode         (time_mode_pin),
    .time_pending_mode (time_pending_mode_pin),
    .time_switch       (time_switch_pin),
    .time_valid        (time_valid_pin),
    .port_enable       (port_enable),
    .port_blocked      (port_blocked),
    .slot_full         (slot_full),
    .config_write      (schedule_write),
    .config_address    (schedule_address),
    .config_data       (schedule_data),
    .config_done       (schedule_done),
    .sram_enable       (schedule_enable),
    .sram_write        (schedule_sram_write),
    .sram_address      (schedule_sram_address),
    .sram_write_data   (schedule_write_data),
    .sram_read_data    (schedule_read_data),
    .take              (take),
    .take_slot         (take_slot),
    .missed            (missed),
    .missed_detail     (missed_detail),
    .start_strobe      (start_strobe),
    .trigger_armed     (trigger_armed),
    .trigger_known     (trigger_known),
    .trigger_tick      (trigger_tick),
    .trigger_cycle     (trigger_cycle),
    .pending_armed     (pending_armed),
    .pending_tick      (pending_tick)
  );

  sram_1p_512x64 u_schedule (
    .clock      (clk_core),
    .enable     (schedule_enable),
    .write      (schedule_sram_write),
    .address    (schedule_sram_address),
    .write_data (schedule_write_data),
    .read_data  (schedule_read_data)
  );

  // ==========================================================================
  // Gap fit and egress pipeline
  // ==========================================================================

  logic [2:0]  pick_valid;
  logic [2:0]  pick_resume;
  logic [2:0]  pick_final;
  logic [2:0]  pick_preempt;
  logic [5:0]  pick_block       [3];
  logic [10:0] pick_length      [3];
  logic [8:0]  pick_words       [3];
  logic [2:0]  pick_sync;
  logic [1:0]  pick_sync_tag    [3];
  logic [23:0] line_ahead       [3];
  logic [2:0]  express_busy;
  logic [2:0]  rc_busy;
  logic [2:0]  suspended;
  logic [10:0] suspended_octets [3];
  logic [4:0]  fifo_read_pointer [3];
  logic [2:0]  fifo_write;
  logic [42:0] fifo_word;
  logic [2:0]  tt_sent;
  logic [2:0]  rc_sent;
  logic [1:0]  reset_dropped    [3];

  gap_fit #(
    .RC_QUEUE_DEPTH (RC_QUEUE_DEPTH)
  ) u_gap_fit (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .port_enable         (port_enable),
    .port_preempt        (port_preempt),
    .port_reset          (port_reset),
    .queue_valid         (queue_valid),
    .queue_length        (queue_length),
    .queue_ready         (queue_ready),
    .queue_head          (queue_head),
    .queue_block         (queue_block),
    .queue_sync          (queue_sync),
    .queue_sync_tag      (queue_sync_tag),
    .time_tick           (time_tick_pin),
    .time_cycle          (time_cycle_pin),
    .time_length_changed (time_length_changed_pin),
    .trigger_armed       (trigger_armed),
    .trigger_known       (trigger_known),
    .trigger_tick        (trigger_tick),
    .trigger_cycle       (trigger_cycle),
    .pending_armed       (pending_armed),
    .pending_tick        (pending_tick),
    .line_ahead          (line_ahead),
    .express_busy        (express_busy),
    .rc_busy             (rc_busy),
    .suspended           (suspended),
    .suspended_octets    (suspended_octets),
    .pick_valid          (pick_valid),
    .pick_resume         (pick_resume),
    .pick_final          (pick_final),
    .pick_preempt        (pick_preempt),
    .pick_block          (pick_block),
    .pick_length         (pick_length),
    .pick_words          (pick_words),
    .pick_sync           (pick_sync),
    .pick_sync_tag       (pick_sync_tag),
    .remove_valid        (remove_valid),
    .remove_index        (remove_index)
  );

  egress_pipeline u_egress_pipeline (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .port_reset        (port_reset),
    .tt_take           (take),
    .tt_block          (take_block),
    .tt_length         (take_length),
    .tt_sync           (take_sync),
    .tt_sync_tag       (take_sync_tag),
    .pick_valid        (pick_valid),
    .pick_resume       (pick_resume),
    .pick_final        (pick_final),
    .pick_preempt      (pick_preempt),
    .pick_block        (pick_block),
    .pick_length       (pick_length),
    .pick_words        (pick_words),
    .pick_sync         (pick_sync),
    .pick_sync_tag     (pick_sync_tag),
    .lookup_request    (lookup_request),
    .lookup_block      (lookup_block),
    .lookup_next       (lookup_next),
    .sync_clock        (sync_clock),
    .sync_arrival      (sync_arrival),
    .sync_release      (sync_release),
    .free_valid        (free_valid),
    .free_block        (free_block),
    .free_rc           (free_rc),
    .read_enable       (buffer_read),
    .read_address      (buffer_read_address),
    .read_data         (buffer_read_data),
    .fifo_read_pointer (fifo_read_pointer),
    .fifo_write        (fifo_write),
    .fifo_word         (fifo_word),
    .now_units         (now_units),
    .line_ahead        (line_ahead),
    .express_busy      (express_busy),
    .rc_busy           (rc_busy),
    .suspended         (suspended),
    .suspended_octets  (suspended_octets),
    .port_blocked      (port_blocked),
    .departure_valid   (departure_valid),
    .departure_start   (departure_start),
    .tt_sent           (tt_sent),
    .rc_sent           (rc_sent),
    .reset_dropped     (reset_dropped)
  );

  // ==========================================================================
  // Port FIFOs and transmitters
  // ==========================================================================

  logic [7:0] tx_data   [3];
  logic       tx_enable [3];
  logic       tx_error  [3];

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic        fifo_read;
    logic        fifo_valid;
    logic [42:0] fifo_head;
    logic        strobe_tx;

    port_fifo u_port_fifo (
      .scan_enable       (scan_enable),
      .write_clock       (clk_core),
      .write_reset_n     (fifo_core_reset_n),
      .write             (fifo_write[p]),
      .write_word        (fifo_word),
      .read_pointer_core (fifo_read_pointer[p]),
      .read_clock        (clk_tx),
      .read_reset_n      (fifo_tx_reset_n),
      .read              (fifo_read),
      .read_valid        (fifo_valid),
      .read_word         (fifo_head)
    );

    sync_cell u_strobe_sync (
      .clock    (clk_tx),
      .reset_n  (fifo_tx_reset_n),
      .data_in  (start_strobe[p]),
      .data_out (strobe_tx)
    );

    port_transmitter u_port_transmitter (
      .clock         (clk_tx),
      .reset_n       (tx_reset_n),
      .strobe_reset_n (fifo_tx_reset_n),
      .core_in_reset (core_in_reset),
      .start_strobe  (strobe_tx),
      .fifo_valid    (fifo_valid),
      .fifo_word     (fifo_head),
      .fifo_read     (fifo_read),
      .tx_data       (tx_data[p]),
      .tx_enable     (tx_enable[p]),
      .tx_error      (tx_error[p])
    );
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  logic [15:0] status_data_core;
  logic        status_event_valid_core;
  logic [15:0] status_event_core;

  port_monitor u_port_monitor (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .tt_sent            (tt_sent),
    .rc_sent            (rc_sent),
    .dropped            (dropped),
    .reset_dropped      (reset_dropped),
    .tt_missed          (missed),
    .missed_detail      (missed_detail),
    .frame_event_valid  (frame_event_valid),
    .frame_event_code   (frame_event_code),
    .frame_event_port   (frame_event_port),
    .frame_event_detail (frame_event_detail),
    .status_address     (status_address_pin),
    .status_data        (status_data_core),
    .status_event_valid (status_event_valid_core),
    .status_event       (status_event_core)
  );

  // ==========================================================================
  // Output pin registers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ingress_credit     <= 1'b0;
      config_done        <= 1'b0;
      manage_request     <= 1'b0;
      manage_valid       <= 1'b0;
      manage_first       <= 1'b0;
      manage_last        <= 1'b0;
      manage_data        <= '0;
      status_data        <= '0;
      status_event_valid <= 1'b0;
      status_event       <= '0;
    end else begin
      ingress_credit     <= ingress_credit_core;
      config_done        <= config_done_core;
      manage_request     <= manage_request_core;
      manage_valid       <= manage_valid_core;
      manage_first       <= manage_first_core;
      manage_last        <= manage_last_core;
      manage_data        <= manage_data_core;
      status_data        <= status_data_core;
      status_event_valid <= status_event_valid_core;
      status_event       <= status_event_core;
    end
  end

  always_ff @(posedge clk_tx or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      tx0_data   <= '0;
      tx1_data   <= '0;
      tx2_data   <= '0;
      tx0_enable <= 1'b0;
      tx1_enable <= 1'b0;
      tx2_enable <= 1'b0;
      tx0_error  <= 1'b0;
      tx1_error  <= 1'b0;
      tx2_error  <= 1'b0;
    end else begin
      tx0_data   <= tx_data[0];
      tx1_data   <= tx_data[1];
      tx2_data   <= tx_data[2];
      tx0_enable <= tx_enable[0];
      tx1_enable <= tx_enable[1];
      tx2_enable <= tx_enable[2];
      tx0_error  <= tx_error[0];
      tx1_error  <= tx_error[1];
      tx2_error  <= tx_error[2];
    end
  end

  assign scan_out = '0;

endmodule
