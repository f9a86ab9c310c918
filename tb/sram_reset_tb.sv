// ============================================================================
// sram_reset_tb.sv: SRAM macro pins under a core reset
// ============================================================================

`timescale 1ns / 1ps

module sram_reset_tb;

  localparam real CORE_PERIOD  = 10.0;
  localparam real TX_PERIOD    = 8.0;
  localparam real RESET_LEAD   = 0.2;
  localparam real SETTLE_AFTER = 2.5;
  localparam int  MACROS       = 8;
  localparam int  SHOWN        = 12;

  localparam int  SCHEDULE_PORTS   = 3;
  localparam int  SCHEDULE_ENTRIES = 8;
  localparam int  INTERVAL_LINKS   = 16;
  localparam int  TARGET_ADDRESS   = 9'h105;
  localparam int  TARGET_LINK      = 7;
  localparam int  FRAME_OCTETS     = 600;
  localparam int  FRAME_WORDS_IN   = 20;

  localparam int  MIN_SCHEDULE_CHANGES = 40;
  localparam int  MIN_INTERVAL_CHANGES = 20;
  localparam int  MIN_BUFFER_CHANGES   = 10;

  logic        clk_core = 1'b0;
  logic        clk_tx   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_tx_n   = 1'b0;

  logic        ingress_valid = 1'b0;
  logic        ingress_first = 1'b0;
  logic        ingress_last  = 1'b0;
  logic [31:0] ingress_data  = '0;
  wire         ingress_credit;

  logic        config_valid   = 1'b0;
  logic [15:0] config_address = '0;
  logic [63:0] config_data    = '0;
  wire         config_done;

  wire [7:0]   tx_data [3];
  wire [2:0]   tx_enable;
  wire [2:0]   tx_error;
  wire         manage_request;
  wire         manage_valid;
  wire         manage_first;
  wire         manage_last;
  wire [31:0]  manage_data;
  wire [15:0]  status_data;
  wire         status_event_valid;
  wire [15:0]  status_event;
  wire [13:0]  scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(TX_PERIOD / 2.0) clk_tx = ~clk_tx;

  // ==========================================================================
  // Partition under test
  // ==========================================================================

  // No trigger fires while time_valid is low, so frames stay held and the
  // frame buffers' read ports stay idle
  egress_partition dut (
    .clk_core            (clk_core),
    .clk_tx              (clk_tx),
    .rst_core_n          (rst_core_n),
    .rst_tx_n            (rst_tx_n),
    .ingress_valid       (ingress_valid),
    .ingress_first       (ingress_first),
    .ingress_last        (ingress_last),
    .ingress_data        (ingress_data),
    .ingress_credit      (ingress_credit),
    .tx0_data            (tx_data[0]),
    .tx1_data            (tx_data[1]),
    .tx2_data            (tx_data[2]),
    .tx0_enable          (tx_enable[0]),
    .tx1_enable          (tx_enable[1]),
    .tx2_enable          (tx_enable[2]),
    .tx0_error           (tx_error[0]),
    .tx1_error           (tx_error[1]),
    .tx2_error           (tx_error[2]),
    .time_tick           (20'd0),
    .time_cycle          (8'd0),
    .time_mode           (1'b0),
    .time_pending_mode   (1'b0),
    .time_switch         (1'b0),
    .time_length_changed (1'b0),
    .time_valid          (1'b0),
    .config_valid        (config_valid),
    .config_address      (config_address),
    .config_data         (config_data),
    .config_done         (config_done),
    .manage_request      (manage_request),
    .manage_grant        (1'b0),
    .manage_valid        (manage_valid),
    .manage_first        (manage_first),
    .manage_last         (manage_last),
    .manage_data         (manage_data),
    .status_address      (4'd0),
    .status_data         (status_data),
    .status_event_valid  (status_event_valid),
    .status_event        (status_event),
    .scan_in             (14'd0),
    .scan_out            (scan_out),
    .scan_enable         (1'b0),
    .scan_mode           (1'b0)
  );

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Control, address, data and mask pins of every macro port, zero-extended
  // to one width
  wire [139:0] macro_pins [MACROS];

  assign macro_pins[0] = {dut.u_schedule.u_macro.A_MEN, dut.u_schedule.u_macro.A_WEN,
                          dut.u_schedule.u_macro.A_REN, dut.u_schedule.u_macro.A_ADDR,
                          dut.u_schedule.u_macro.A_DIN, dut.u_schedule.u_macro.A_BM};
  assign macro_pins[1] = {65'd0, dut.u_interval.u_macro.A_MEN, dut.u_interval.u_macro.A_WEN,
                          dut.u_interval.u_macro.A_REN, dut.u_interval.u_macro.A_ADDR,
                          dut.u_interval.u_macro.A_DIN, dut.u_interval.u_macro.A_BM};
  assign macro_pins[2] = {63'd0, dut.u_frame_buffer0.u_macro.A_MEN, dut.u_frame_buffer0.u_macro.A_WEN,
                          dut.u_frame_buffer0.u_macro.A_REN, dut.u_frame_buffer0.u_macro.A_ADDR,
                          dut.u_frame_buffer0.u_macro.A_DIN, dut.u_frame_buffer0.u_macro.A_BM};
  assign macro_pins[3] = {63'd0, dut.u_frame_buffer1.u_macro.A_MEN, dut.u_frame_buffer1.u_macro.A_WEN,
                          dut.u_frame_buffer1.u_macro.A_REN, dut.u_frame_buffer1.u_macro.A_ADDR,
                          dut.u_frame_buffer1.u_macro.A_DIN, dut.u_frame_buffer1.u_macro.A_BM};
  assign macro_pins[4] = {63'd0, dut.u_frame_buffer2.u_macro.A_MEN, dut.u_frame_buffer2.u_macro.A_WEN,
                          dut.u_frame_buffer2.u_macro.A_REN, dut.u_frame_buffer2.u_macro.A_ADDR,
                          dut.u_frame_buffer2.u_macro.A_DIN, dut.u_frame_buffer2.u_macro.A_BM};
  assign macro_pins[5] = {63'd0, dut.u_frame_buffer0.u_macro.B_MEN, dut.u_frame_buffer0.u_macro.B_WEN,
                          dut.u_frame_buffer0.u_macro.B_REN, dut.u_frame_buffer0.u_macro.B_ADDR,
                          dut.u_frame_buffer0.u_macro.B_DIN, dut.u_frame_buffer0.u_macro.B_BM};
  assign macro_pins[6] = {63'd0, dut.u_frame_buffer1.u_macro.B_MEN, dut.u_frame_buffer1.u_macro.B_WEN,
                          dut.u_frame_buffer1.u_macro.B_REN, dut.u_frame_buffer1.u_macro.B_ADDR,
                          dut.u_frame_buffer1.u_macro.B_DIN, dut.u_frame_buffer1.u_macro.B_BM};
  assign macro_pins[7] = {63'd0, dut.u_frame_buffer2.u_macro.B_MEN, dut.u_frame_buffer2.u_macro.B_WEN,
                          dut.u_frame_buffer2.u_macro.B_REN, dut.u_frame_buffer2.u_macro.B_ADDR,
                          dut.u_frame_buffer2.u_macro.B_DIN, dut.u_frame_buffer2.u_macro.B_BM};

  string macro_name [MACROS] = '{"schedule", "interval", "frame buffer 0 write", "frame buffer 1 write",
                                 "frame buffer 2 write", "frame buffer 0 read", "frame buffer 1 read",
                                 "frame buffer 2 read"};

  wire schedule_writing = dut.u_schedule.u_macro.A_MEN && dut.u_schedule.u_macro.A_WEN;
  wire interval_writing = dut.u_interval.u_macro.A_MEN && dut.u_interval.u_macro.A_WEN;
  wire buffer_writing   = dut.u_frame_buffer0.u_macro.A_MEN && dut.u_frame_buffer0.u_macro.A_WEN;

  // ==========================================================================
  // Pin watch
  // ==========================================================================

  int          failures;
  string       failure_text [$];
  int          changes    [MACROS];
  int          violations [MACROS];
  logic [139:0] pins_seen [MACROS];
  bit          watching;

  task automatic fail(string text);
    failures++;
    if (failure_text.size() < SHOWN)
      failure_text.push_back(text);
  endtask

  // clk_core rises at odd multiples of half its period
  function automatic real since_core_edge();
    real phase = $realtime - CORE_PERIOD / 2.0;
    phase -= CORE_PERIOD * $floor(phase / CORE_PERIOD);
    if (phase > CORE_PERIOD - 0.001)
      phase -= CORE_PERIOD;
    return phase;
  endfunction

  // A pin may move up to 2.5 ns after a clk_core rising edge, which leaves a
  // netlist its clock-to-output delay and keeps every change outside the
  // macro's setup and hold window around the next edge
  task automatic pins_moved(int macro);
    real phase;
    if (macro_pins[macro] === pins_seen[macro])
      return;
    phase = since_core_edge();
    if (watching) begin
      changes[macro]++;
      if (phase > SETTLE_AFTER) begin
        violations[macro]++;
        fail($sformatf("%s pins change at %0.2f ns, %0.2f ns after the last clk_core rising edge (rst_core_n %0b)",
                       macro_name[macro], $realtime, phase, rst_core_n));
      end
    end
    pins_seen[macro] = macro_pins[macro];
  endtask

  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    always @(macro_pins[m])
      pins_moved(m);
  end

  // ==========================================================================
  // Ingress credit
  // ==========================================================================

  int granted;
  int sent;

  always @(posedge clk_core)
    if (!rst_core_n)
      granted <= 0;
    else if (ingress_credit)
      granted <= granted + 1;

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // Both resets, or the core reset alone, held for a few cycles
  task automatic reset_release();
    cycles(8);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    cycles(40);
  endtask

  task automatic config_write(logic [15:0] address, logic [63:0] data);
    config_valid   = 1'b1;
    config_address = address;
    config_data    = data;
    cycles(1);
    config_valid = 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge clk_core);
      if (config_done) begin
        #1;
        return;
      end
    end
    #1;
    fail($sformatf("no config_done for the write to %04h", address));
  endtask

  function automatic bit access_seen(int macro);
    case (macro)
      0: return schedule_writing && dut.u_schedule.u_macro.A_ADDR == 9'(TARGET_ADDRESS);
      1: return interval_writing && dut.u_interval.u_macro.A_ADDR == 8'(TARGET_LINK)
                && dut.u_interval.u_macro.A_BM[31:20] == 12'hFFF;
      default: return buffer_writing;
    endcase
  endfunction

  // The edge after the pins first show the access samples it, and
  // rst_core_n falls just ahead of that edge
  task automatic reset_into_write(int macro, int limit);
    real fall;
    bit  seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge clk_core);
      #0.5;
      seen = access_seen(macro);
    end
    if (!seen) begin
      fail($sformatf("no write reached the %s pins", macro_name[macro]));
      return;
    end
    #(CORE_PERIOD - 0.5 - RESET_LEAD);
    fall = $realtime;
    rst_core_n    = 1'b0;
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_last  = 1'b0;
    config_valid  = 1'b0;
    sent          = 0;
    $display("sram_reset: rst_core_n falls at %0.2f ns, %0.2f ns before the edge that samples a write on the %s pins",
             fall, RESET_LEAD, macro_name[macro]);
    reset_release();
  endtask

  function automatic logic [63:0] schedule_entry(int port, int index);
    logic [19:0] tick = 20'(100 + 250 * index + 40 * port);
    return {1'b1, index == SCHEDULE_ENTRIES - 1, tick, 3'(index), 39'd0};
  endfunction

  function automatic logic [10:0] interval_bag(int link);
    return 11'(3 + 5 * link);
  endfunction

  // ==========================================================================
  // Episodes
  // ==========================================================================

  // Mode 1 of every port, and one interval entry per VL
  task automatic load_tables();
    for (int port = 0; port < SCHEDULE_PORTS; port++)
      for (int index = 0; index < SCHEDULE_ENTRIES; index++)
        config_write(16'((1 << 8) | (port << 6) | index), schedule_entry(port, index));
    for (int link = 0; link < INTERVAL_LINKS; link++)
      config_write(16'h0400 + 16'(link), 64'(interval_bag(link)));
  endtask

  task automatic schedule_episode();
    config_valid   = 1'b1;
    config_address = 16'(TARGET_ADDRESS);
    config_data    = ~schedule_entry(0, TARGET_ADDRESS & 6'h3F);
    cycles(1);
    config_valid = 1'b0;
    reset_into_write(0, 20);
  endtask

  task automatic interval_episode();
    config_valid   = 1'b1;
    config_address = 16'h0400 + 16'(TARGET_LINK);
    config_data    = 64'(11'h7FF);
    cycles(1);
    config_valid = 1'b0;
    reset_into_write(1, 20);
  endtask

  // A TT frame for slot 0 of local port 0, cut by the reset while its words
  // are being written
  task automatic buffer_episode();
    int words = (FRAME_OCTETS + 3) / 4;

    config_write(16'h0800, 64'd1);
    fork
      begin
        for (int word = 0; word < words && rst_core_n; word++) begin
          while (granted == sent && rst_core_n)
            cycles(1);
          if (!rst_core_n)
            break;
          sent++;
          ingress_valid = 1'b1;
          ingress_first = word == 0;
          ingress_data  = word == 0 ? {2'd0, 2'd0, 1'b0, 11'(FRAME_OCTETS), 8'd0, 8'd0}
                                    : 32'hA5000000 + 32'(word);
          cycles(1);
          ingress_valid = 1'b0;
          ingress_first = 1'b0;
        end
      end
      begin
        cycles(FRAME_WORDS_IN);
        reset_into_write(2, 40);
      end
    join
  endtask

  // ==========================================================================
  // Entries kept
  // ==========================================================================

  // The zero-delay macro models sample settled pins, so this comparison
  // cannot show the hazard itself and the verdict rests on the pin watch. It
  // does catch a reset that lets an access land on a kept entry.
  task automatic check_entries();
    int kept = 0;
    for (int port = 0; port < SCHEDULE_PORTS; port++)
      for (int index = 0; index < SCHEDULE_ENTRIES; index++) begin
        int address = (1 << 8) | (port << 6) | index;
        logic [63:0] stored = dut.u_schedule.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        if (address == TARGET_ADDRESS) begin
          if (stored !== schedule_entry(port, index) && stored !== ~schedule_entry(port, index))
            fail($sformatf("schedule entry %03h being written holds %016h, neither value", address, stored));
        end else if (stored !== schedule_entry(port, index)) begin
          fail($sformatf("schedule entry %03h holds %016h after the resets, written %016h", address, stored,
                         schedule_entry(port, index)));
        end else begin
          kept++;
        end
      end
    for (int link = 0; link < INTERVAL_LINKS; link++) begin
      logic [31:0] stored = dut.u_interval.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[link];
      if (link == TARGET_LINK) begin
        if (stored[31:20] !== {1'b1, interval_bag(link)} && stored[31:20] !== 12'hFFF)
          fail($sformatf("interval entry %0d being written holds fresh and bag %03h, neither value", link,
                         stored[31:20]));
      end else if (stored[31:20] !== {1'b1, interval_bag(link)}) begin
        fail($sformatf("interval entry %0d holds fresh and bag %03h after the resets, written %03h", link,
                       stored[31:20], {1'b1, interval_bag(link)}));
      end else begin
        kept++;
      end
    end
    $display("sram_reset: %0d of %0d kept entries read back as written", kept,
             SCHEDULE_PORTS * SCHEDULE_ENTRIES + INTERVAL_LINKS - 2);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    for (int m = 0; m < MACROS; m++)
      pins_seen[m] = macro_pins[m];
    watching = 1'b1;

    reset_release();
    load_tables();
    schedule_episode();
    interval_episode();
    buffer_episode();
    cycles(200);
    check_entries();

    for (int m = 0; m < MACROS; m++)
      $display("sram_reset: %-21s %5d pin changes, %0d between edges", macro_name[m], changes[m], violations[m]);
    if (changes[0] < MIN_SCHEDULE_CHANGES)
      fail($sformatf("only %0d schedule pin changes watched", changes[0]));
    if (changes[1] < MIN_INTERVAL_CHANGES)
      fail($sformatf("only %0d interval pin changes watched", changes[1]));
    if (changes[2] < MIN_BUFFER_CHANGES)
      fail($sformatf("only %0d frame buffer 0 write pin changes watched", changes[2]));

    foreach (failure_text[i])
      $display("sram_reset: %s", failure_text[i]);
    if (failures == 0)
      $display("SRAM RESET PASS");
    else
      $display("SRAM RESET FAIL: %0d errors, first: %s", failures, failure_text[0]);
    $finish;
  end

  initial begin
    #200us;
    $display("SRAM RESET FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
