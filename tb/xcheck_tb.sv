// ============================================================================
// xcheck_tb.sv: four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb #(
  parameter bit TOP_LEVEL = 1'b1
);

  localparam int STREAMS      = TOP_LEVEL ? 4 : 1;
  localparam int PORTS        = 3 * STREAMS;
  localparam int SETTLE       = 40;
  localparam int CHECK_CYCLES = 400;
  localparam int CREDITS      = 16;

  reg         clk_core;
  reg         clk_tx;
  reg         rst_core_n;
  reg         rst_tx_n;
  reg         monitor_credit;
  reg         scan_enable;
  reg         scan_mode;

  wire [STREAMS-1:0] ingress_credit;
  wire [7:0]  tx_data[PORTS];
  wire [PORTS-1:0] tx_enable;
  wire [PORTS-1:0] tx_error;
  wire        monitor_valid;
  wire        monitor_first;
  wire        monitor_last;
  wire [31:0] monitor_data;
  wire        config_done;
  wire        manage_request;
  wire        status_event_valid;

  integer     cycles;
  integer     failures;
  integer     credits[STREAMS];
  integer     failing_resets;

  // ==========================================================================
  // Design under test: the top, or one partition with its top side idle
  // ==========================================================================

  // A partition's management stream takes the place of the monitor stream
  if (TOP_LEVEL) begin : g_top
    assign config_done = 1'b0;
    assign manage_request = 1'b0;
    assign status_event_valid = 1'b0;

    egress_dispatcher dut (
      .clk_core        (clk_core),
      .clk_tx          (clk_tx),
      .rst_core_n      (rst_core_n),
      .rst_tx_n        (rst_tx_n),
      .ingress0_valid  (1'b0),
      .ingress0_first  (1'b0),
      .ingress0_last   (1'b0),
      .ingress0_data   (32'h0),
      .ingress0_credit (ingress_credit[0]),
      .ingress1_valid  (1'b0),
      .ingress1_first  (1'b0),
      .ingress1_last   (1'b0),
      .ingress1_data   (32'h0),
      .ingress1_credit (ingress_credit[1]),
      .ingress2_valid  (1'b0),
      .ingress2_first  (1'b0),
      .ingress2_last   (1'b0),
      .ingress2_data   (32'h0),
      .ingress2_credit (ingress_credit[2]),
      .ingress3_valid  (1'b0),
      .ingress3_first  (1'b0),
      .ingress3_last   (1'b0),
      .ingress3_data   (32'h0),
      .ingress3_credit (ingress_credit[3]),
      .tx0_data        (tx_data[0]),
      .tx0_enable      (tx_enable[0]),
      .tx0_error       (tx_error[0]),
      .tx1_data        (tx_data[1]),
      .tx1_enable      (tx_enable[1]),
      .tx1_error       (tx_error[1]),
      .tx2_data        (tx_data[2]),
      .tx2_enable      (tx_enable[2]),
      .tx2_error       (tx_error[2]),
      .tx3_data        (tx_data[3]),
      .tx3_enable      (tx_enable[3]),
      .tx3_error       (tx_error[3]),
      .tx4_data        (tx_data[4]),
      .tx4_enable      (tx_enable[4]),
      .tx4_error       (tx_error[4]),
      .tx5_data        (tx_data[5]),
      .tx5_enable      (tx_enable[5]),
      .tx5_error       (tx_error[5]),
      .tx6_data        (tx_data[6]),
      .tx6_enable      (tx_enable[6]),
      .tx6_error       (tx_error[6]),
      .tx7_data        (tx_data[7]),
      .tx7_enable      (tx_enable[7]),
      .tx7_error       (tx_error[7]),
      .tx8_data        (tx_data[8]),
      .tx8_enable      (tx_enable[8]),
      .tx8_error       (tx_error[8]),
      .tx9_data        (tx_data[9]),
      .tx9_enable      (tx_enable[9]),
      .tx9_error       (tx_error[9]),
      .tx10_data       (tx_data[10]),
      .tx10_enable     (tx_enable[10]),
      .tx10_error      (tx_error[10]),
      .tx11_data       (tx_data[11]),
      .tx11_enable     (tx_enable[11]),
      .tx11_error      (tx_error[11]),
      .monitor_valid   (monitor_valid),
      .monitor_first   (monitor_first),
      .monitor_last    (monitor_last),
      .monitor_data    (monitor_data),
      .monitor_credit  (monitor_credit),
      .scan_in         (60'h0),
      .scan_out        (),
      .scan_enable     (scan_enable),
      .scan_mode       (scan_mode)
    );
  end else begin : g_partition
    wire [15:0] status_data;
    wire [15:0] status_event;

    egress_partition dut (
      .clk_core           (clk_core),
      .clk_tx             (clk_tx),
      .rst_core_n         (rst_core_n),
      .rst_tx_n           (rst_tx_n),
      .ingress_valid      (1'b0),
      .ingress_first      (1'b0),
      .ingress_last       (1'b0),
      .ingress_data       (32'h0),
      .ingress_credit     (ingress_credit[0]),
      .tx0_data           (tx_data[0]),
      .tx1_data           (tx_data[1]),
      .tx2_data           (tx_data[2]),
      .tx0_enable         (tx_enable[0]),
      .tx1_enable         (tx_enable[1]),
      .tx2_enable         (tx_enable[2]),
      .tx0_error          (tx_error[0]),
      .tx1_error          (tx_error[1]),
      .tx2_error          (tx_error[2]),
      .time_tick          (20'h0),
      .time_cycle         (8'h0),
      .time_mode          (1'b0),
      .time_pending_mode  (1'b0),
      .time_switch        (1'b0),
      .time_valid         (1'b0),
      .time_length_changed (1'b0),
      .config_valid       (1'b0),
      .config_address     (16'h0),
      .config_data        (64'h0),
      .config_done        (config_done),
      .manage_request     (manage_request),
      .manage_grant       (1'b0),
      .manage_valid       (monitor_valid),
      .manage_first       (monitor_first),
      .manage_last        (monitor_last),
      .manage_data        (monitor_data),
      .status_address     (4'h0),
      .status_data        (status_data),
      .status_event_valid (status_event_valid),
      .status_event       (status_event),
      .scan_in            (14'h0),
      .scan_out           (),
      .scan_enable        (scan_enable),
      .scan_mode          (scan_mode)
    );
  end

  // ==========================================================================
  // Reset nets of a netlist
  // ==========================================================================

  // An idle transmitter loads zeros whatever its reset does, so an unknown
  // transmit reset never reaches a pin while no frame is sent. The reset
  // nets themselves are read instead, listed from the netlist by the script.
`ifdef XCHECK_PROBES
  `include "xcheck_probes.svh"

  task automatic check_reset_nets;
    integer first;
    if (probe_value !== {PROBES{1'b1}}) begin
      failures = failures + 1;
      if (failing_resets == 0) begin
        first = -1;
        for (int p = 0; p < PROBES; p++) begin
          if (probe_value[p] !== 1'b1) begin
            failing_resets = failing_resets + 1;
            if (first < 0)
              first = p;
          end
        end
        $display("XCHECK reset nets: %0d of %0d not high at %0t, first %s = %b", failing_resets, PROBES,
                 $time, probe_name[first], probe_value[first]);
      end
    end
  endtask
`endif

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #5.0 clk_core = ~clk_core;
  end

  initial begin
    clk_tx = 1'b0;
    #1.3;
    forever #4.0 clk_tx = ~clk_tx;
  end

  initial begin
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    monitor_credit = 1'b0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    cycles = 0;
    failures = 0;
    failing_resets = 0;
    for (int s = 0; s < STREAMS; s++)
      credits[s] = 0;
    #103.0;
    rst_tx_n = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
  end

  // ==========================================================================
  // Control outputs, each sampled at the clock of its own domain
  // ==========================================================================

  // Each stream must return its 16 words of credit after reset, which shows
  // that the design came out of reset and was read, not left floating.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      cycles = cycles + 1;
      for (int s = 0; s < STREAMS; s++)
        if (ingress_credit[s] === 1'b1)
          credits[s] = credits[s] + 1;
    end
    if (cycles > SETTLE) begin
      if (^ingress_credit === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK ingress credit %b at %0t", ingress_credit, $time);
      end
      if (^{monitor_valid, monitor_first, monitor_last} === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK monitor controls %b%b%b at %0t", monitor_valid, monitor_first, monitor_last, $time);
      end
      if (^{config_done, manage_request, status_event_valid} === 1'bx) begin
        failures = failures + 1;
        $display("XCHECK partition controls %b%b%b at %0t", config_done, manage_request, status_event_valid,
                 $time);
      end
`ifdef XCHECK_PROBES
      check_reset_nets();
`endif
    end
    if (cycles == SETTLE + CHECK_CYCLES) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (credits[s] != CREDITS) begin
          failures = failures + 1;
          $display("XCHECK stream %0d returned %0d credits after reset, expected %0d", s, credits[s], CREDITS);
        end
      end
      if (failures == 0) begin
        $display("XCHECK PASS: no unknown control output in %0d cycles, %0d credits on each of %0d streams",
                 CHECK_CYCLES, CREDITS, STREAMS);
`ifdef XCHECK_PROBES
        $display("XCHECK PASS: %0d reset nets high in every cycle", PROBES);
`endif
      end else
        $display("XCHECK FAIL: %0d samples with unknown control outputs, reset nets not high or wrong credit counts",
                 failures);
      $finish;
    end
  end

  always @(posedge clk_tx) begin
    if (cycles > SETTLE && ^{tx_enable, tx_error} === 1'bx) begin
      failures = failures + 1;
      $display("XCHECK transmit enable %b error %b at %0t", tx_enable, tx_error, $time);
    end
  end

endmodule
