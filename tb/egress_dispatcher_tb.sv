// ============================================================================
// egress_dispatcher_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module egress_dispatcher_tb;
  import egress_model_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam real TX_PERIOD        = 8.0;
  localparam int  LAND_CYCLES      = 20;
  localparam int  MANAGEMENT_PACE  = 250;
  localparam int  MONITOR_START    = 1;
  localparam int  WORK             = 1;
  localparam int  OTHER            = 0;

  string        test_name;
  string        phase_name;
  int unsigned  seed;
  real          core_period;
  real          tx_phase;
  real          tx_period = TX_PERIOD;
  real          watchdog_ns;
  random_source random;
  egress_model  model;
  egress_port_observer observer[PORTS];
  egress_line_account  account[PORTS];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_tx;
  logic        rst_core_n;
  logic        rst_tx_n;
  logic [3:0]  ingress_valid;
  logic [3:0]  ingress_first;
  logic [3:0]  ingress_last;
  logic [31:0] ingress_data[4];
  wire  [3:0]  ingress_credit;
  wire  [7:0]  tx_data[PORTS];
  wire  [PORTS-1:0] tx_enable;
  wire  [PORTS-1:0] tx_error;
  wire         monitor_valid;
  wire         monitor_first;
  wire         monitor_last;
  wire  [31:0] monitor_data;
  logic        monitor_credit;
  logic [59:0] scan_in;
  wire  [59:0] scan_out;
  logic        scan_enable;
  logic        scan_mode;

  egress_dispatcher dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_first  (ingress_first[0]),
    .ingress0_last   (ingress_last[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress0_credit (ingress_credit[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_first  (ingress_first[1]),
    .ingress1_last   (ingress_last[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress1_credit (ingress_credit[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_first  (ingress_first[2]),
    .ingress2_last   (ingress_last[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress2_credit (ingress_credit[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_first  (ingress_first[3]),
    .ingress3_last   (ingress_last[3]),
    .ingress3_data   (ingress_data[3]),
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
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_enable     (scan_enable),
    .scan_mode       (scan_mode)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // A netlist whose internal reset is low from time 0 without an edge
  // clears its registers only at the first clock edge, so outputs in reset
  // are judged from the second edge on.
  localparam int RESET_EDGES = 1;

  event        edge_done;
  longint      core_edges = 0;
  longint      tx_edges = 0;
  bit          core_released = 0;
  longint      release_edge = 0;

  // Ingress streams
  frame_item   urgent[4][$];
  frame_item   bulk[4][$];
  frame_item   stream_frame[4];
  int          stream_word[4] = '{default: 0};
  int          stream_credit[4] = '{default: 0};
  int          credit_pulses[4] = '{default: 0};
  bit          presented_valid[4] = '{default: 0};
  bit          presented_tag[4] = '{default: 0};
  bit          presented_last[4] = '{default: 0};
  frame_item   presented_item[4];
  bit          stream_pause[4] = '{default: 0};
  int          credit_wait[4] = '{default: 0};
  int          credit_wait_max[4] = '{default: 0};
  real         stream_word_ns[4] = '{default: 0.0};
  real         stream_tag_ns[4] = '{default: 0.0};
  int unsigned next_id = 0;

  // Configuration writes in flight
  config_record_t landing_record[$];
  real         landing_time[$];

  // Monitoring stream
  int          monitor_owed = 0;
  int          monitor_outstanding = 0;
  bit          monitor_collecting = 0;
  bit [31:0]   monitor_words[$];
  bit          monitor_hold = 0;

  // Schedule plan and traffic
  int          plan_tick[2][QUEUE_PORTS][$];
  int          plan_slot[2][QUEUE_PORTS][$];
  bit          plan_preempt[PORTS] = '{default: 0};
  bit          plan_enable[PORTS] = '{default: 0};
  bit          plan_open_end[PORTS] = '{default: 0};
  int          plan_vl[$];
  int          plan_vl_partition[$];
  int          plan_bag[$];
  int          cluster = 0;
  int          status_period = 0;
  bit          tt_feed[PORTS] = '{default: 0};
  bit          tt_skip_once[PORTS][SLOTS] = '{default: '{default: 0}};
  bit          tt_sync[PORTS] = '{default: 0};
  int          tt_length_min = 0;
  int          tt_length_max = 0;
  bit          rc_feed[PORTS] = '{default: 0};
  int          rc_depth = 0;
  int          rc_length_min = 0;
  int          rc_length_max = 0;
  int          rc_sync_every = 0;
  int          rc_vl_base = 0;
  bit          carry_clocks = 0;
  frame_item   rc_items[QUEUE_PORTS][$];
  int          refill_port[$];
  int          refill_slot[$];
  real         refill_time[$];
  bit          verbose = 0;

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("phase=%s", phase_name))
      phase_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    verbose = $test$plusargs("verbose");
    random = new(seed);

    // Phase of clk_tx against clk_core varies with the seed
    tx_phase = 0.25 + real'(random.below(31)) * 0.25;
    clk_core = 0;
    clk_tx = 0;
    rst_core_n = 0;
    rst_tx_n = 0;
    scan_in = '0;
    scan_enable = 0;
    scan_mode = 0;
    monitor_credit = 0;
    ingress_valid = '0;
    ingress_first = '0;
    ingress_last = '0;
    for (int k = 0; k < 4; k++)
      ingress_data[k] = '0;
    model = new(core_period);
    model.verbose = verbose;
    for (int p = 0; p < PORTS; p++) begin
      observer[p] = new(p);
      account[p] = new(p, model, observer[p]);
      account[p].detail = $test$plusargs("line_detail");
    end
    watchdog_ns = 400000.0;

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      // Edges are placed from an origin, because a period off by 100 ppm
      // differs from the nominal one by less than the time precision
      begin
        real edge_ns;
        edge_ns = tx_phase;
        #(tx_phase);
        forever begin
          edge_ns += tx_period / 2.0;
          #(edge_ns - $realtime);
          clk_tx = ~clk_tx;
        end
      end
      watchdog();
    join_none

    run_test();
  end

  task automatic watchdog();
    real started = $realtime;
    while ($realtime - started < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog expired after %0.0f ns in run %s", watchdog_ns, test_name));
    finish_bench();
  endtask

  // ==========================================================================
  // Core clock domain: time model, ingress, configuration, monitoring
  // ==========================================================================

  always @(posedge clk_core) if (model != null) begin
    real now;
    now = $realtime;
    core_edges++;
    model.core_edge(now);
    if (rst_core_n && !core_released) begin
      core_released = 1;
      release_edge = core_edges;
      monitor_owed = MONITOR_CREDIT;
      model.core_release(model.edge_count);
    end

    // Configuration writes that have landed
    while (landing_time.size() > 0 && landing_time[0] <= now) begin
      void'(landing_time.pop_front());
      land_record(landing_record.pop_front(), now);
    end

    for (int k = 0; k < 4; k++)
      drive_stream(k, now);

    receive_monitor(now);
    -> edge_done;
  end

  task automatic drive_stream(int k, real now);
    if (presented_valid[k]) begin
      if (presented_tag[k])
        presented_item[k].tag_time = now;
      if (presented_last[k])
        frame_taken(presented_item[k], now);
    end
    presented_valid[k] = 0;

    if (!rst_core_n) begin
      if (core_edges > RESET_EDGES)
        check(!ingress_credit[k], $sformatf("ingress%0d credit returned in core reset", k));
      stream_credit[k] = 0;
      credit_pulses[k] = 0;
      stream_frame[k] = null;
      ingress_valid[k] <= 0;
      return;
    end
    if (ingress_credit[k]) begin
      longint after = core_edges - release_edge;
      stream_credit[k]++;
      credit_pulses[k]++;
      if (credit_pulses[k] == 1)
        check(after >= CREDIT_FIRST_EDGE,
              $sformatf("ingress%0d first credit sampled at edge E+%0d after reset", k, after));
      if (credit_pulses[k] == INPUT_FIFO_WORDS)
        check(after <= CREDIT_LAST_EDGE,
              $sformatf("ingress%0d initial credit complete only at edge E+%0d", k, after));
    end
    check(stream_credit[k] <= INPUT_FIFO_WORDS,
          $sformatf("ingress%0d holds %0d credits, more than the input FIFO", k, stream_credit[k]));

    if (stream_frame[k] == null && !stream_pause[k]) begin
      if (urgent[k].size() > 0)
        stream_frame[k] = urgent[k].pop_front();
      else if (bulk[k].size() > 0)
        stream_frame[k] = bulk[k].pop_front();
      stream_word[k] = 0;
    end

    // Cycles in a row in which a word waits for credit
    if (stream_frame[k] != null && stream_credit[k] == 0) begin
      credit_wait[k]++;
      if (credit_wait[k] > credit_wait_max[k])
        credit_wait_max[k] = credit_wait[k];
    end else begin
      credit_wait[k] = 0;
    end

    if (stream_frame[k] != null && stream_credit[k] > 0 && word_due(k, now)) begin
      int w = stream_word[k];
      ingress_valid[k] <= 1;
      ingress_first[k] <= stream_frame[k].tag_first[w];
      ingress_last[k] <= stream_frame[k].tag_last[w];
      ingress_data[k] <= stream_frame[k].words[w];
      presented_valid[k] = 1;
      presented_tag[k] = (w == 0);
      presented_last[k] = (w == stream_frame[k].words.size() - 1);
      presented_item[k] = stream_frame[k];
      stream_credit[k]--;
      stream_word[k]++;
      if (stream_word[k] == stream_frame[k].words.size())
        stream_frame[k] = null;
    end else begin
      ingress_valid[k] <= 0;
      ingress_first[k] <= 0;
      ingress_last[k] <= 0;
    end
  endtask

  // A paced stream sends word w of a frame no earlier than w word times
  // after its tag, as a cut-through source at line rate would
  function automatic bit word_due(int k, real now);
    if (stream_word_ns[k] == 0.0)
      return 1;
    if (stream_word[k] == 0)
      stream_tag_ns[k] = now;
    return now >= stream_tag_ns[k] + real'(stream_word[k]) * stream_word_ns[k] - 0.5;
  endfunction

  // Last word of a frame taken by the design
  function automatic void frame_taken(frame_item item, real now);
    item.last_time = now;
    if (item.malformed) begin
      model.bad_frame(item.bad_source, item.bad_reason, item.tag_time, now);
      return;
    end
    if (item.kind == CLASS_MANAGEMENT) begin
      foreach (item.records[i]) begin
        landing_record.push_back(item.records[i]);
        landing_time.push_back(now + real'(LAND_CYCLES + 4 * i) * core_period);
      end
      return;
    end
    model.frame_arrived(item, now);
  endfunction

  function automatic void land_record(config_record_t record, real now);
    int detail;
    expected_event expected;
    if (record.free_outcome)
      return;
    detail = model.configure(record.opcode, record.target, record.address, record.data, now);
    if (verbose)
      $display("[%0.1f] write %0d:%04h = %0h lands at model time %0d:%0d, refusal %0d", now, record.target,
               record.address, record.data, model.cycle, model.tick, detail);
    if (detail != 0)
      expected = model.expect_event(CODE_WRITE_REFUSED, SOURCE_TOP, detail, now - 1000.0, now + 4000.0);
  endfunction

  task automatic receive_monitor(real now);
    if (!rst_core_n) begin
      if (core_edges > RESET_EDGES)
        check(!monitor_valid, "monitoring word sent in core reset");
      monitor_owed = 0;
      monitor_outstanding = 0;
      monitor_collecting = 0;
      monitor_credit <= 0;
      return;
    end
    if (monitor_valid) begin
      check(monitor_outstanding > 0, "monitoring word sent without credit");
      monitor_outstanding--;
      if (monitor_first) begin
        check(!monitor_collecting, "monitoring frame starts inside another");
        monitor_words.delete();
        monitor_collecting = 1;
      end else begin
        check(monitor_collecting, "monitoring word outside a frame");
      end
      monitor_words.push_back(monitor_data);
      if (monitor_last && monitor_collecting) begin
        model.monitor_frame(monitor_words, now);
        monitor_collecting = 0;
      end
      monitor_owed++;
    end
    if (monitor_owed > 0 && !monitor_hold && core_released && core_edges - release_edge >= MONITOR_START) begin
      monitor_credit <= 1;
      monitor_owed--;
      monitor_outstanding++;
    end else begin
      monitor_credit <= 0;
    end
  endtask

  // ==========================================================================
  // Transmit clock domain
  // ==========================================================================

  always @(posedge clk_tx) begin
    tx_edges++;
    for (int p = 0; p < PORTS && model != null && tx_edges > RESET_EDGES; p++) begin
      observer[p].sample(tx_enable[p], tx_error[p], tx_data[p], $realtime);
      model.check_quiet(p, tx_enable[p], $realtime);
      model.collect(observer[p]);
      account[p].sample(tx_enable[p], $realtime);
    end
  end

  // ==========================================================================
  // Frame construction
  // ==========================================================================

  function automatic frame_item make_frame(int kind, int port, int length, int vl, int slot, bit sync);
    frame_item item;
    int words;
    item = new();
    next_id++;
    item.id = next_id;
    item.kind = kind;
    item.port = port;
    item.length = length;
    item.vl = vl;
    item.slot = slot;
    item.sync = sync;
    item.stream = port / 3;
    item.octets = {8'h02, 8'h00, 8'h00, 8'h00, 8'h10, 8'(port), 8'h02, 8'h00, 8'h00, 8'h00, 8'h20,
                   8'(item.stream), sync ? 8'h89 : 8'h88, sync ? 8'h1D : 8'hB6,
                   8'(item.id >> 24), 8'(item.id >> 16), 8'(item.id >> 8), 8'(item.id)};
    while (item.octets.size() < length)
      item.octets.push_back(8'(random.next()));
    if (sync) begin
      if (carry_clocks)
        item.clock_in = {16'(random.next()), 32'hFFFF_FFFF - 32'(random.below(256)), 16'(random.next())};
      else
        item.clock_in = {32'(random.next()), 32'(random.next())} >> 2;
      for (int i = 0; i < 8; i++)
        item.octets[30 + i] = 8'(item.clock_in >> (56 - 8 * i));
    end
    item.words.push_back(tag_word(kind, port % 3, sync, length, kind == CLASS_TT ? slot : vl));
    words = (length + 3) / 4;
    for (int w = 0; w < words; w++) begin
      bit [31:0] value = 32'hA5A5_A5A5;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < length)
          value[31 - 8 * b -: 8] = item.octets[4 * w + b];
      item.words.push_back(value);
    end
    foreach (item.words[i]) begin
      item.tag_first.push_back(i == 0);
      item.tag_last.push_back(i == item.words.size() - 1);
    end
    return item;
  endfunction

  function automatic frame_item make_management(config_record_t records[$]);
    frame_item item;
    item = new();
    next_id++;
    item.id = next_id;
    item.kind = CLASS_MANAGEMENT;
    item.length = 12 * records.size();
    item.records = records;
    item.words.push_back(tag_word(CLASS_MANAGEMENT, 0, 0, item.length, 0));
    foreach (records[i]) begin
      item.words.push_back(record_word(records[i].opcode, records[i].target, records[i].address));
      item.words.push_back(records[i].data[63:32]);
      item.words.push_back(records[i].data[31:0]);
    end
    foreach (item.words[i]) begin
      item.tag_first.push_back(i == 0);
      item.tag_last.push_back(i == item.words.size() - 1);
    end
    return item;
  endfunction

  function automatic config_record_t record(int target, int address, bit [63:0] data);
    config_record_t result;
    result.opcode = 1;
    result.target = target;
    result.address = address;
    result.data = data;
    result.free_outcome = 0;
    return result;
  endfunction

  // ==========================================================================
  // Waiting and configuration tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic wait_time(int cycle_number, int tick_number);
    while (!(model.time_valid &&
             (model.cycle > cycle_number || (model.cycle == cycle_number && model.tick >= tick_number))))
      @(edge_done);
  endtask

  task automatic wait_taken(frame_item item);
    while (item.last_time == 0.0)
      @(edge_done);
  endtask

  task automatic send_management(int stream, frame_item item);
    urgent[stream].push_back(item);
    wait_taken(item);
  endtask

  // Sends records on one stream, five to a frame, paced so that a partition
  // never receives a management frame while it still holds the last one.
  task automatic write_stream(int stream, config_record_t records[$]);
    while (records.size() > 0) begin
      config_record_t batch[$];
      while (records.size() > 0 && batch.size() < 5)
        batch.push_back(records.pop_front());
      send_management(stream, make_management(batch));
      wait_cycles(MANAGEMENT_PACE);
    end
  endtask

  task automatic write_records(config_record_t records[$]);
    config_record_t share[4][$];
    int index = 0;
    while (records.size() > 0) begin
      for (int i = 0; i < 5 && records.size() > 0; i++)
        share[index % 4].push_back(records.pop_front());
      index++;
    end
    fork
      write_stream(0, share[0]);
      write_stream(1, share[1]);
      write_stream(2, share[2]);
      write_stream(3, share[3]);
    join
  endtask

  task automatic write_one(int target, int address, bit [63:0] data);
    config_record_t records[$];
    records.push_back(record(target, address, data));
    write_stream(0, records);
  endtask

  function automatic void add_entry(int mode, int port, int tick, int slot);
    plan_tick[mode][port].push_back(tick);
    plan_slot[mode][port].push_back(slot);
  endfunction

  function automatic void schedule_records(int mode, ref config_record_t records[$]);
    for (int p = 0; p < PORTS; p++) begin
      int count = plan_tick[mode][p].size();
      int base = (mode << 8) | ((p % 3) << 6);
      if (count == 0)
        records.push_back(record(p / 3, base, schedule_entry(0, 0, 0, 0)));
      for (int i = 0; i < count; i++)
        records.push_back(record(p / 3, base + i,
                                 schedule_entry(1, i == count - 1 && !plan_open_end[p], plan_tick[mode][p][i],
                                                plan_slot[mode][p][i])));
      // An open list ends on an invalid entry instead of the last bit
      if (count > 0 && plan_open_end[p])
        records.push_back(record(p / 3, base + count, schedule_entry(0, 0, 0, 0)));
    end
  endfunction

  function automatic void port_records(ref config_record_t records[$]);
    for (int p = 0; p < PORTS; p++)
      if (plan_enable[p])
        records.push_back(record(p / 3, 16'h0800 + p % 3, {62'h0, plan_preempt[p], 1'b1}));
  endfunction

  // Every partition gets the bag-free VLs of the generators, plus the planned ones
  function automatic void regulator_records(ref config_record_t records[$]);
    for (int k = 0; k < PARTITIONS; k++)
      for (int local_port = 0; local_port < 3; local_port++)
        records.push_back(record(k, 16'h0400 + rc_vl_base + local_port, 64'h0));
    foreach (plan_vl[i])
      records.push_back(record(plan_vl_partition[i], 16'h0400 + plan_vl[i], 64'(plan_bag[i])));
  endfunction

  // ==========================================================================
  // Resets and bring-up
  // ==========================================================================

  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1;
    while (!core_released)
      @(edge_done);
    while (credit_pulses[0] < INPUT_FIFO_WORDS || credit_pulses[1] < INPUT_FIFO_WORDS ||
           credit_pulses[2] < INPUT_FIFO_WORDS || credit_pulses[3] < INPUT_FIFO_WORDS) begin
      if (core_edges - release_edge > 200) begin
        fail("input FIFO credit not returned after core reset");
        break;
      end
      @(edge_done);
    end
  endtask

  task automatic power_on();
    #(5.0 * core_period);
    rst_tx_n = 1;
    release_core();
  endtask

  // The schedule goes into mode 1 while mode 0 is active, and the ports walk
  // it from the boundary at which mode 1 becomes active. The first cluster
  // cycle keeps its reset length of 10000 ticks, because a correction is
  // slewed too slowly to shorten it.
  task automatic bring_up();
    power_on();
    configure(1);
  endtask

  task automatic configure(bit with_schedule);
    config_record_t records[$];
    int started = model.cycle;

    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(cluster)));
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'(status_period)));
    regulator_records(records);
    if (with_schedule)
      schedule_records(WORK, records);
    write_records(records);
    records.delete();
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(WORK)));
    port_records(records);
    write_records(records);
    load_slots(WORK);
    wait_time(started + 1, 0);
    check(model.active_mode == WORK, "schedule mode not active after bring-up");
    wait_cycles(2);
  endtask

  // Ports enabled here walk the schedule of mode 0 only from the first
  // boundary, 100 us after reset, which a run using this must not reach.
  task automatic configure_rc();
    config_record_t records[$];
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'(status_period)));
    regulator_records(records);
    port_records(records);
    write_records(records);
    wait_cycles(LAND_CYCLES);
  endtask

  task automatic switch_mode(int mode);
    real started = $realtime;
    if (model.tick > cluster - 300)
      wait_time(model.cycle + 1, 20);
    write_one(TARGET_TOP, REG_MODE_REQUEST, 64'(mode));
    while (model.active_mode != mode && $realtime - started < 3.0 * cluster * core_period)
      @(edge_done);
    check(model.active_mode == mode, $sformatf("mode %0d never became active in the model", mode));
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic int outstanding(int port);
    int count = 0;
    foreach (rc_items[port][i]) begin
      frame_item item = rc_items[port][i];
      if (!item.delivered && !item.drop_certain && !item.drop_possible && !item.fate_free)
        count++;
    end
    return count;
  endfunction

  task automatic rc_feeder();
    forever begin
      @(edge_done);
      for (int p = 0; p < PORTS; p++) begin
        if (!rc_feed[p] || !rst_core_n)
          continue;
        while (rc_items[p].size() > 0 && (rc_items[p][0].delivered || rc_items[p][0].drop_certain ||
                                          rc_items[p][0].fate_free))
          void'(rc_items[p].pop_front());
        if (outstanding(p) < rc_depth) begin
          bit sync = rc_sync_every > 0 && random.below(rc_sync_every) == 0;
          frame_item item = make_frame(CLASS_RC, p, random.range(rc_length_min, rc_length_max),
                                       rc_vl_base + p % 3, -1, sync);
          rc_items[p].push_back(item);
          bulk[p / 3].push_back(item);
        end
      end
    end
  endtask

  task automatic load_slots(int mode);
    for (int p = 0; p < PORTS; p++)
      if (tt_feed[p])
        foreach (plan_slot[mode][p][i])
          if (!tt_skip_once[p][plan_slot[mode][p][i]])
            urgent[p / 3].push_back(make_frame(CLASS_TT, p, random.range(tt_length_min, tt_length_max), 0,
                                               plan_slot[mode][p][i], tt_sync[p]));
  endtask

  // Each trigger is followed by a new frame for its slot
  task automatic tt_feeder();
    forever begin
      @(edge_done);
      while (model.fired_port.size() > 0) begin
        int p = model.fired_port.pop_front();
        int s = model.fired_slot.pop_front();
        if (!tt_feed[p])
          continue;
        if (tt_skip_once[p][s]) begin
          tt_skip_once[p][s] = 0;
          continue;
        end
        refill_port.push_back(p);
        refill_slot.push_back(s);
        refill_time.push_back($realtime + 30.0 * core_period);
      end
      while (refill_time.size() > 0 && refill_time[0] <= $realtime) begin
        int p = refill_port.pop_front();
        int s = refill_slot.pop_front();
        void'(refill_time.pop_front());
        if (rst_core_n)
          urgent[p / 3].push_back(make_frame(CLASS_TT, p, random.range(tt_length_min, tt_length_max), 0, s,
                                             tt_sync[p]));
      end
    end
  endtask

  // TT slots stay fed, so that the schedule never finds an empty slot
  task automatic stop_traffic();
    foreach (rc_feed[p])
      rc_feed[p] = 0;
  endtask

  // Waits until every admitted frame has left, or the limit passes
  task automatic drain(real limit_ns);
    real started = $realtime;
    bit busy = 1;
    while (busy && $realtime - started < limit_ns) begin
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (model.rc_queue[p][i])
          if (model.rc_queue[p][i].eligible_ns < $realtime && !model.rc_queue[p][i].fate_free)
            busy = 1;
        if (observer[p].in_burst)
          busy = 1;
      end
      for (int k = 0; k < 4; k++)
        if (bulk[k].size() > 0)
          busy = 1;
      wait_cycles(50);
    end
  endtask

  task automatic wait_status(int count);
    int target = model.status_frames + count;
    real started = $realtime;
    while (model.status_frames < target && $realtime - started < 4.0 * status_period * core_period + 20000.0)
      @(edge_done);
    check(model.status_frames >= target, "status frame did not arrive");
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run(bit expect_status);
    run_phase();
    stop_traffic();
    drain(40000.0);
    wait_cycles(300);
    if (expect_status)
      wait_status(1);
    check(model.port_walked || model.cycle == 0, "run without a schedule reached the first boundary");
    model.final_check($realtime, expect_status);
    $display("SUMMARY %s: %0d TT and %0d RC frames sent, %0d dropped, %0d fragments, %0d sync checked, %0d RC overtaken",
             test_name, model.delivered_tt, model.delivered_rc, model.dropped_frames, total_fragments(),
             model.sync_checked, model.overtakes);
    $display("SUMMARY %s: %0d status and %0d diagnostic frames, %0d checks, %0d errors", test_name,
             model.status_frames, model.diagnostic_frames, check_count, error_count);
    finish_bench();
  endtask

  function automatic int total_fragments();
    int total = 0;
    foreach (observer[p])
      total += observer[p].fragments_seen;
    return total;
  endfunction

  task automatic finish_bench();
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "egress_runs.svh"
  `include "coverage_runs.svh"
  `include "review_runs.svh"
  `include "rule_runs.svh"
  `include "frame_runs.svh"
  `include "interval_runs.svh"
  `include "schedule_runs.svh"

endmodule

