// ============================================================================
// egress_dispatcher.sv: top of the egress dispatcher with four partitions
// ============================================================================

module egress_dispatcher (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,

  input  logic        ingress0_valid,
  input  logic        ingress0_first,
  input  logic        ingress0_last,
  input  logic [31:0] ingress0_data,
  output logic        ingress0_credit,

  input  logic        ingress1_valid,
  input  logic        ingress1_first,
  input  logic        ingress1_last,
  input  logic [31:0] ingress1_data,
  output logic        ingress1_credit,

  input  logic        ingress2_valid,
  input  logic        ingress2_first,
  input  logic        ingress2_last,
  input  logic [31:0] ingress2_data,
  output logic        ingress2_credit,

  input  logic        ingress3_valid,
  input  logic        ingress3_first,
  input  logic        ingress3_last,
  input  logic [31:0] ingress3_data,
  output logic        ingress3_credit,

  output logic [7:0]  tx0_data,
  output logic        tx0_enable,
  output logic        tx0_error,

  output logic [7:0]  tx1_data,
  output logic        tx1_enable,
  output logic        tx1_error,

  output logic [7:0]  tx2_data,
  output logic        tx2_enable,
  output logic        tx2_error,

  output logic [7:0]  tx3_data,
  output logic        tx3_enable,
  output logic        tx3_error,

  output logic [7:0]  tx4_data,
  output logic        tx4_enable,
  output logic        tx4_error,

  output logic [7:0]  tx5_data,
  output logic        tx5_enable,
  output logic        tx5_error,

  output logic [7:0]  tx6_data,
  output logic        tx6_enable,
  output logic        tx6_error,

  output logic [7:0]  tx7_data,
  output logic        tx7_enable,
  output logic        tx7_error,

  output logic [7:0]  tx8_data,
  output logic        tx8_enable,
  output logic        tx8_error,

  output logic [7:0]  tx9_data,
  output logic        tx9_enable,
  output logic        tx9_error,

  output logic [7:0]  tx10_data,
  output logic        tx10_enable,
  output logic        tx10_error,

  output logic [7:0]  tx11_data,
  output logic        tx11_enable,
  output logic        tx11_error,

  output logic        monitor_valid,
  output logic        monitor_first,
  output logic        monitor_last,
  output logic [31:0] monitor_data,
  input  logic        monitor_credit,

  input  logic [59:0] scan_in,
  output logic [59:0] scan_out,
  input  logic        scan_enable,
  input  logic        scan_mode
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_reset_n;

  // The top holds no clk_tx logic, so only the core reset is synchronized
  // here. The partitions synchronize both resets for themselves.
  reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  // ==========================================================================
  // Partition outputs
  // ==========================================================================

  logic [3:0]       pin_config_done;
  logic [3:0]       pin_manage_request;
  logic [3:0]       pin_manage_valid;
  logic [3:0]       pin_manage_first;
  logic [3:0]       pin_manage_last;
  logic [3:0][31:0] pin_manage_data;
  logic [3:0][15:0] pin_status_data;
  logic [3:0]       pin_status_event_valid;
  logic [3:0][15:0] pin_status_event;

  logic [3:0]       in_config_done;
  logic [3:0]       in_manage_request;
  logic [3:0]       in_manage_valid;
  logic [3:0]       in_manage_first;
  logic [3:0]       in_manage_last;
  logic [3:0][31:0] in_manage_data;
  logic [3:0][15:0] in_status_data;
  logic [3:0]       in_status_event_valid;
  logic [3:0][15:0] in_status_event;
  logic             in_monitor_credit;

  // Every bus from a partition is registered on arrival, because it crosses
  // up to 4 mm of the south strip within the top's 6 ns.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_config_done        <= '0;
      in_manage_request     <= '0;
      in_manage_valid       <= '0;
      in_manage_first       <= '0;
      in_manage_last        <= '0;
      in_manage_data        <= '0;
      in_status_data        <= '0;
      in_status_event_valid <= '0;
      in_status_event       <= '0;
      in_monitor_credit     <= 1'b0;
    end else begin
      in_config_done        <= pin_config_done;
      in_manage_request     <= pin_manage_request;
      in_manage_valid       <= pin_manage_valid;
      in_manage_first       <= pin_manage_first;
      in_manage_last        <= pin_manage_last;
      in_manage_data        <= pin_manage_data;
      in_status_data        <= pin_status_data;
      in_status_event_valid <= pin_status_event_valid;
      in_status_event       <= pin_status_event;
      in_monitor_credit     <= monitor_credit;
    end
  end

  // ==========================================================================
  // Global time and mode
  // ==========================================================================

  logic        length_write;
  logic [19:0] length_value;
  logic [19:0] cycle_length;
  logic        correction_valid;
  logic [15:0] correction;
  logic        boundary;
  logic        wrapped;
  logic [1:0]  step;
  logic        active_mode;
  logic        pending_mode;
  logic        switch_pending;
  logic        claim_valid;
  logic        claim_mode;
  logic        mode_request_valid;
  logic        mode_request;
  logic        switched_valid;
  logic [9:0]  switched_detail;

  logic [19:0] time_tick;
  logic [7:0]  time_cycle;
  logic        time_mode;
  logic        time_pending_mode;
  logic        time_switch;
  logic        time_length_changed;
  logic        time_valid;

  logic [19:0] now_tick;
  logic [7:0]  now_cycle;
  logic        now_mode;

  global_time_base u_time_base (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .length_write        (length_write),
    .length_value        (length_value),
    .correction_valid    (correction_valid),
    .correction          (correction),
    .active_mode         (active_mode),
    .pending_mode        (pending_mode),
    .switch_pending      (switch_pending),
    .cycle_length        (cycle_length),
    .boundary            (boundary),
    .wrapped             (wrapped),
    .step                (step),
    .time_tick           (time_tick),
    .time_cycle          (time_cycle),
    .time_mode           (time_mode),
    .time_pending_mode   (time_pending_mode),
    .time_switch         (time_switch),
    .time_length_changed (time_length_changed),
    .time_valid          (time_valid)
  );

  mode_switch u_mode_switch (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .boundary       (boundary),
    .wrapped        (wrapped),
    .now_tick       (now_tick),
    .cycle_length   (cycle_length),
    .request_valid  (mode_request_valid),
    .request_mode   (mode_request),
    .active_mode    (active_mode),
    .pending_mode   (pending_mode),
    .switch_pending (switch_pending),
    .claim_valid    (claim_valid),
    .claim_mode     (claim_mode),
    .event_valid    (switched_valid),
    .event_detail   (switched_detail)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0]  manage_grant;
  logic [3:0]  config_valid;
  logic [15:0] config_address;
  logic [63:0] config_data;
  logic [19:0] status_period;
  logic        status_period_write;
  logic        refused_valid;
  logic [9:0]  refused_detail;

  config_decoder u_config_decoder (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_enable         (scan_enable),
    .manage_request      (in_manage_request),
    .manage_valid        (in_manage_valid),
    .manage_first        (in_manage_first),
    .manage_last         (in_manage_last),
    .manage_data         (in_manage_data),
    .manage_grant        (manage_grant),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_data         (config_data),
    .config_done         (in_config_done),
    .active_mode         (now_mode),
    .claim_valid         (claim_valid),
    .claim_mode          (claim_mode),
    .length_write        (length_write),
    .length_value        (length_value),
    .status_period       (status_period),
    .status_period_write (status_period_write),
    .correction_valid    (correction_valid),
    .correction          (correction),
    .mode_request_valid  (mode_request_valid),
    .mode_request        (mode_request),
    .refused_valid       (refused_valid),
    .refused_detail      (refused_detail)
  );

  // ==========================================================================
  // Monitoring
  // ==========================================================================

  logic [3:0] status_address;

  monitor_builder u_monitor_builder (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_enable         (scan_enable),
    .now_tick            (now_tick),
    .now_cycle           (now_cycle),
    .step                (step),
    .status_period       (status_period),
    .status_period_write (status_period_write),
    .status_address      (status_address),
    .status_data         (in_status_data),
    .status_event_valid  (in_status_event_valid),
    .status_event        (in_status_event),
    .refused_valid       (refused_valid),
    .refused_detail      (refused_detail),
    .switched_valid      (switched_valid),
    .switched_detail     (switched_detail),
    .monitor_valid       (monitor_valid),
    .monitor_first       (monitor_first),
    .monitor_last        (monitor_last),
    .monitor_data        (monitor_data),
    .monitor_credit      (in_monitor_credit)
  );

  // ==========================================================================
  // Stage toward the partitions
  // ==========================================================================

  logic [19:0] stage_tick;
  logic [7:0]  stage_cycle;
  logic        stage_mode;
  logic        stage_pending_mode;
  logic        stage_switch;
  logic        stage_length_changed;
  logic        stage_valid;
  logic [3:0]  stage_config_valid;
  logic [15:0] stage_config_address;
  logic [63:0] stage_config_data;
  logic [3:0]  stage_manage_grant;
  logic [3:0]  stage_status_address;

  // One bank feeds all four partitions, so each bus has the same depth and
  // the far partitions get the whole cycle for the long run along the strip.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_tick           <= 20'd0;
      stage_cycle          <= 8'd0;
      stage_mode           <= 1'b0;
      stage_pending_mode   <= 1'b0;
      stage_switch         <= 1'b0;
      stage_length_changed <= 1'b0;
      stage_valid          <= 1'b0;
      stage_config_valid   <= 4'd0;
      stage_config_address <= 16'd0;
      stage_config_data    <= 64'd0;
      stage_manage_grant   <= 4'd0;
      stage_status_address <= 4'd0;
    end else begin
      stage_tick           <= time_tick;
      stage_cycle          <= time_cycle;
      stage_mode           <= time_mode;
      stage_pending_mode   <= time_pending_mode;
      stage_switch         <= time_switch;
      stage_length_changed <= time_length_changed;
      stage_valid          <= time_valid;
      stage_config_valid   <= config_valid;
      stage_config_address <= config_address;
      stage_config_data    <= config_data;
      stage_manage_grant   <= manage_grant;
      stage_status_address <= status_address;
    end
  end

  // Global time and mode, as held in the partitions' pin registers
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      now_tick  <= 20'd0;
      now_cycle <= 8'd0;
      now_mode  <= 1'b0;
    end else begin
      now_tick  <= stage_tick;
      now_cycle <= stage_cycle;
      now_mode  <= stage_mode;
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  egress_partition partition0 (
    .clk_core            (clk_core),
    .clk_tx              (clk_tx),
    .rst_core_n          (rst_core_n),
    .rst_tx_n            (rst_tx_n),
    .ingress_valid       (ingress0_valid),
    .ingress_first       (ingress0_first),
    .ingress_last        (ingress0_last),
    .ingress_data        (ingress0_data),
    .ingress_credit      (ingress0_credit),
    .tx0_data           (tx0_data),
    .tx0_enable         (tx0_enable),
    .tx0_error          (tx0_error),
    .tx1_data           (tx1_data),
    .tx1_enable         (tx1_enable),
    .tx1_error          (tx1_error),
    .tx2_data           (tx2_data),
    .tx2_enable         (tx2_enable),
    .tx2_error          (tx2_error),
    .time_tick           (stage_tick),
    .time_cycle          (stage_cycle),
    .time_mode           (stage_mode),
    .time_pending_mode   (stage_pending_mode),
    .time_switch         (stage_switch),
    .time_length_changed (stage_length_changed),
    .time_valid          (stage_valid),
    .config_valid        (stage_config_valid[0]),
    .config_address      (stage_config_address),
    .config_data         (stage_config_data),
    .config_done         (pin_config_done[0]),
    .manage_request      (pin_manage_request[0]),
    .manage_grant        (stage_manage_grant[0]),
    .manage_valid        (pin_manage_valid[0]),
    .manage_first        (pin_manage_first[0]),
    .manage_last         (pin_manage_last[0]),
    .manage_data         (pin_manage_data[0]),
    .status_address      (stage_status_address),
    .status_data         (pin_status_data[0]),
    .status_event_valid  (pin_status_event_valid[0]),
    .status_event        (pin_status_event[0]),
    .scan_in             (scan_in[13:0]),
    .scan_out            (scan_out[13:0]),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode)
  );

  egress_partition partition1 (
    .clk_core            (clk_core),
    .clk_tx              (clk_tx),
    .rst_core_n          (rst_core_n),
    .rst_tx_n            (rst_tx_n),
    .ingress_valid       (ingress1_valid),
    .ingress_first       (ingress1_first),
    .ingress_last        (ingress1_last),
    .ingress_data        (ingress1_data),
    .ingress_credit      (ingress1_credit),
    .tx0_data           (tx3_data),
    .tx0_enable         (tx3_enable),
    .tx0_error          (tx3_error),
    .tx1_data           (tx4_data),
    .tx1_enable         (tx4_enable),
    .tx1_error          (tx4_error),
    .tx2_data           (tx5_data),
    .tx2_enable         (tx5_enable),
    .tx2_error          (tx5_error),
    .time_tick           (stage_tick),
    .time_cycle          (stage_cycle),
    .time_mode           (stage_mode),
    .time_pending_mode   (stage_pending_mode),
    .time_switch         (stage_switch),
    .time_length_changed (stage_length_changed),
    .time_valid          (stage_valid),
    .config_valid        (stage_config_valid[1]),
    .config_address      (stage_config_address),
    .config_data         (stage_config_data),
    .config_done         (pin_config_done[1]),
    .manage_request      (pin_manage_request[1]),
    .manage_grant        (stage_manage_grant[1]),
    .manage_valid        (pin_manage_valid[1]),
    .manage_first        (pin_manage_first[1]),
    .manage_last         (pin_manage_last[1]),
    .manage_data         (pin_manage_data[1]),
    .status_address      (stage_status_address),
    .status_data         (pin_status_data[1]),
    .status_event_valid  (pin_status_event_valid[1]),
    .status_event        (pin_status_event[1]),
    .scan_in             (scan_in[27:14]),
    .scan_out            (scan_out[27:14]),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode)
  );

  egress_partition partition2 (
    .clk_core            (clk_core),
    .clk_tx              (clk_tx),
    .rst_core_n          (rst_core_n),
    .rst_tx_n            (rst_tx_n),
    .ingress_valid       (ingress2_valid),
    .ingress_first       (ingress2_first),
    .ingress_last        (ingress2_last),
    .ingress_data        (ingress2_data),
    .ingress_credit      (ingress2_credit),
    .tx0_data           (tx6_data),
    .tx0_enable         (tx6_enable),
    .tx0_error          (tx6_error),
    .tx1_data           (tx7_data),
    .tx1_enable         (tx7_enable),
    .tx1_error          (tx7_error),
    .tx2_data           (tx8_data),
    .tx2_enable         (tx8_enable),
    .tx2_error          (tx8_error),
    .time_tick           (stage_tick),
    .time_cycle          (stage_cycle),
    .time_mode           (stage_mode),
    .time_pending_mode   (stage_pending_mode),
    .time_switch         (stage_switch),
    .time_length_changed (stage_length_changed),
    .time_valid          (stage_valid),
    .config_valid        (stage_config_valid[2]),
    .config_address      (stage_config_address),
    .config_data         (stage_config_data),
    .config_done         (pin_config_done[2]),
    .manage_request      (pin_manage_request[2]),
    .manage_grant        (stage_manage_grant[2]),
    .manage_valid        (pin_manage_valid[2]),
    .manage_first        (pin_manage_first[2]),
    .manage_last         (pin_manage_last[2]),
    .manage_data         (pin_manage_data[2]),
    .status_address      (stage_status_address),
    .status_data         (pin_status_data[2]),
    .status_event_valid  (pin_status_event_valid[2]),
    .status_event        (pin_status_event[2]),
    .scan_in             (scan_in[41:28]),
    .scan_out            (scan_out[41:28]),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode)
  );

  egress_partition partition3 (
    .clk_core            (clk_core),
    .clk_tx              (clk_tx),
    .rst_core_n          (rst_core_n),
    .rst_tx_n            (rst_tx_n),
    .ingress_valid       (ingress3_valid),
    .ingress_first       (ingress3_first),
    .ingress_last        (ingress3_last),
    .ingress_data        (ingress3_data),
    .ingress_credit      (ingress3_credit),
    .tx0_data           (tx9_data),
    .tx0_enable         (tx9_enable),
    .tx0_error          (tx9_error),
    .tx1_data           (tx10_data),
    .tx1_enable         (tx10_enable),
    .tx1_error          (tx10_error),
    .tx2_data           (tx11_data),
    .tx2_enable         (tx11_enable),
    .tx2_error          (tx11_error),
    .time_tick           (stage_tick),
    .time_cycle          (stage_cycle),
    .time_mode           (stage_mode),
    .time_pending_mode   (stage_pending_mode),
    .time_switch         (stage_switch),
    .time_length_changed (stage_length_changed),
    .time_valid          (stage_valid),
    .config_valid        (stage_config_valid[3]),
    .config_address      (stage_config_address),
    .config_data         (stage_config_data),
    .config_done         (pin_config_done[3]),
    .manage_request      (pin_manage_request[3]),
    .manage_grant        (stage_manage_grant[3]),
    .manage_valid        (pin_manage_valid[3]),
    .manage_first        (pin_manage_first[3]),
    .manage_last         (pin_manage_last[3]),
    .manage_data         (pin_manage_data[3]),
    .status_address      (stage_status_address),
    .status_data         (pin_status_data[3]),
    .status_event_valid  (pin_status_event_valid[3]),
    .status_event        (pin_status_event[3]),
    .scan_in             (scan_in[55:42]),
    .scan_out            (scan_out[55:42]),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched by the flow, so their outputs are tied
  // low here and their inputs are left open.
  assign scan_out[59:56] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[59:56];

endmodule
