// ============================================================================
// egress_runs.svh: run selection of the top-level testbench
// ============================================================================

  // The cluster cycle stays longer than the mode-switch cutoff of 1400 ticks.
  // Directed runs whose triggers lie before tick 1000 use a shorter cycle.
  localparam int SHORT_CLUSTER = 1500;

  task automatic set_defaults();
    cluster = 3000;
    status_period = 0;
    tt_length_min = 64;
    tt_length_max = 200;
    rc_depth = 3;
    rc_length_min = 100;
    rc_length_max = 600;
    rc_sync_every = 0;
    rc_vl_base = 32;
    carry_clocks = 0;
  endtask

  // The model's CRC is held to values computed outside the bench
  task automatic check_crc_vectors();
    bit [7:0] vectors[0:4095];
    int position = 0;
    int count = 0;
    for (int i = 0; i < 4096; i++)
      vectors[i] = 8'h00;
    $readmemh("tests/cases/crc32_vectors.hex", vectors);
    forever begin
      int length = {vectors[position], vectors[position + 1]};
      octet_queue_t data;
      if (length == 0 || position + length + 6 > 4096)
        break;
      position += 2;
      for (int i = 0; i < length; i++)
        data.push_back(vectors[position + i]);
      position += length;
      check(crc32(data) == {vectors[position], vectors[position + 1], vectors[position + 2],
                            vectors[position + 3]}, $sformatf("model CRC-32 wrong for vector %0d", count));
      position += 4;
      count++;
    end
    check(count == 4, $sformatf("%0d CRC vectors read", count));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Every run task starts from an initial block of its own once run_test has
  // selected a run. Called from one case statement, all runs were inlined
  // into a single coroutine of 25 MB of C++, which took GCC about half an
  // hour. Each call stays inside an if, because Verilator's function split
  // otherwise parts a fork from its sync variable and the C++ fails.
  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_TT_TIMING,
    RUN_PREEMPT,
    RUN_MODE_SWITCH,
    RUN_TIME_CORRECTION,
    RUN_RESET_TX,
    RUN_RESET_CORE,
    RUN_FLOOD,
    RUN_CONFIG_ERRORS,
    RUN_SYNC_CARRY,
    RUN_SATURATE,
    RUN_REGULATOR,
    RUN_BLOCK_REUSE,
    RUN_SWITCH_CUTOFF,
    RUN_CORRECTION_GUARD,
    RUN_VL_ORDER,
    RUN_MANAGEMENT_BURST,
    RUN_FIRST_CYCLE,
    RUN_DEPARTURE_RACE,
    RUN_LINE_RATE_BLOCKS,
    RUN_LENGTH_CHANGE,
    RUN_LATE_ENABLE,
    RUN_SCRUB_SPACING,
    RUN_SLOT_TAIL,
    RUN_HOLD_PICK,
    RUN_TX_RESET_LINE,
    RUN_TX_DRIFT,
    RUN_LONG_ENTRY,
    RUN_SHARED_VL,
    RUN_BAG_WRITE,
    RUN_NEAR_LENGTH,
    RUN_SWITCH_LATE,
    RUN_LIST_LAST,
    RUN_INDEX0_EDGE,
    RUN_TX_RESET_STROBE,
    RUN_GENERATION_EDGE
  } run_t;

  run_t selected_run = RUN_NONE;

  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_WORKLOAD)         run_workload(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_TT_TIMING)        run_tt_timing(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_PREEMPT)          run_preempt(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_MODE_SWITCH)      run_mode_switch(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_TIME_CORRECTION)  run_time_correction(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_RESET_TX)         run_reset_tx(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_RESET_CORE)       run_reset_core(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_FLOOD)            run_flood(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_CONFIG_ERRORS)    run_config_errors(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SYNC_CARRY)       run_sync_carry(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SATURATE)         run_saturate(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_REGULATOR)        run_regulator(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_BLOCK_REUSE)      run_block_reuse(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SWITCH_CUTOFF)    run_switch_cutoff(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_CORRECTION_GUARD) run_correction_guard(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_VL_ORDER)         run_vl_order(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_MANAGEMENT_BURST) run_management_burst(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_FIRST_CYCLE)      run_first_cycle(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_DEPARTURE_RACE)   run_departure_race(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_LINE_RATE_BLOCKS) run_line_rate_blocks(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_LENGTH_CHANGE)    run_length_change(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_LATE_ENABLE)      run_late_enable(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SCRUB_SPACING)    run_scrub_spacing(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SLOT_TAIL)         run_slot_tail(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_HOLD_PICK)         run_hold_pick(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_TX_RESET_LINE)     run_tx_reset_line(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_TX_DRIFT)          run_tx_drift(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_LONG_ENTRY)        run_long_entry(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SHARED_VL)         run_shared_vl(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_BAG_WRITE)         run_bag_write(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_NEAR_LENGTH)       run_near_length(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_SWITCH_LATE)       run_switch_late(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_LIST_LAST)         run_list_last(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_INDEX0_EDGE)       run_index0_edge(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_TX_RESET_STROBE)   run_tx_reset_strobe(); end
  initial begin wait (selected_run != RUN_NONE); if (selected_run == RUN_GENERATION_EDGE)   run_generation_edge(); end

  task automatic run_test();
    set_defaults();
    check_crc_vectors();
    $display("RUN %s seed %0d clk_core %0.2f ns clk_tx %0.2f ns phase %0.2f ns", test_name, seed,
             core_period, TX_PERIOD, tx_phase);

    // A phase follows the checks of its run, on the design as the run left it
    case (phase_name)
      "", "framing", "credit_stall", "late_entry", "first_cycle": ;
      default: begin
        fail($sformatf("unknown phase %s", phase_name));
        finish_bench();
      end
    endcase

    fork
      rc_feeder();
      tt_feeder();
    join_none
    case (test_name)
      "workload":         selected_run = RUN_WORKLOAD;
      "tt_timing":        selected_run = RUN_TT_TIMING;
      "preempt":          selected_run = RUN_PREEMPT;
      "mode_switch":      selected_run = RUN_MODE_SWITCH;
      "time_correction":  selected_run = RUN_TIME_CORRECTION;
      "reset_tx":         selected_run = RUN_RESET_TX;
      "reset_core":       selected_run = RUN_RESET_CORE;
      "flood":            selected_run = RUN_FLOOD;
      "config_errors":    selected_run = RUN_CONFIG_ERRORS;
      "sync_carry":       selected_run = RUN_SYNC_CARRY;
      "saturate":         selected_run = RUN_SATURATE;
      "regulator":        selected_run = RUN_REGULATOR;
      "block_reuse":      selected_run = RUN_BLOCK_REUSE;
      "switch_cutoff":    selected_run = RUN_SWITCH_CUTOFF;
      "correction_guard": selected_run = RUN_CORRECTION_GUARD;
      "vl_order":         selected_run = RUN_VL_ORDER;
      "management_burst": selected_run = RUN_MANAGEMENT_BURST;
      "first_cycle":      selected_run = RUN_FIRST_CYCLE;
      "departure_race":   selected_run = RUN_DEPARTURE_RACE;
      "line_rate_blocks": selected_run = RUN_LINE_RATE_BLOCKS;
      "length_change":    selected_run = RUN_LENGTH_CHANGE;
      "late_enable":      selected_run = RUN_LATE_ENABLE;
      "scrub_spacing":    selected_run = RUN_SCRUB_SPACING;
      "slot_tail":        selected_run = RUN_SLOT_TAIL;
      "hold_pick":        selected_run = RUN_HOLD_PICK;
      "tx_reset_line":    selected_run = RUN_TX_RESET_LINE;
      "tx_drift":         selected_run = RUN_TX_DRIFT;
      "long_entry":       selected_run = RUN_LONG_ENTRY;
      "shared_vl":        selected_run = RUN_SHARED_VL;
      "bag_write":        selected_run = RUN_BAG_WRITE;
      "near_length":      selected_run = RUN_NEAR_LENGTH;
      "switch_late":      selected_run = RUN_SWITCH_LATE;
      "list_last":        selected_run = RUN_LIST_LAST;
      "index0_edge":      selected_run = RUN_INDEX0_EDGE;
      "tx_reset_strobe":  selected_run = RUN_TX_RESET_STROBE;
      "generation_edge":  selected_run = RUN_GENERATION_EDGE;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_bench();
      end
    endcase
  endtask

  function automatic void enable_ports(int first, int last, bit preempt_even, bit preempt_odd);
    for (int p = first; p <= last; p++) begin
      plan_enable[p] = 1;
      plan_preempt[p] = (p % 2 == 0) ? preempt_even : preempt_odd;
    end
  endfunction

  function automatic void feed_rc(int first, int last);
    for (int p = first; p <= last; p++)
      rc_feed[p] = 1;
  endfunction

  task automatic print_latency_figures();
    $display("FIGURE tt_latency_max_cycles %0d", int'($ceil(model.latency_max() / core_period)));
    $display("FIGURE tt_jitter_ns %0d", int'($ceil(model.jitter())));
    check(model.latency_count() > 0, "no TT frame measured");
    check(model.jitter() <= TT_JITTER_MAX_NS,
          $sformatf("TT jitter %0.1f ns over %0d frames", model.jitter(), model.latency_count()));
  endtask

  // ==========================================================================
  // Sustained workload on all twelve ports
  // ==========================================================================

  task automatic run_workload();
    int  base;
    real lowest = 100.0;
    real lowest_raw = 100.0;
    int  lowest_port = 0;

    // One TT frame per port in a 100 us cluster cycle. Ahead of each trigger
    // up to 86 octet times and the guard stay idle, in which no legal frame
    // or fragment fits, so the raw utilization depends on how dense the
    // schedule is.
    cluster = 10000;
    status_period = 5000;
    rc_length_min = 200;
    rc_length_max = 450;
    rc_depth = 4;
    rc_sync_every = 8;
    enable_ports(0, PORTS - 1, 1, 1);
    for (int p = 0; p < PORTS; p++) begin
      int first_tick = (p / 3 == 1) ? 3500 : 500 + 350 * p;
      add_entry(WORK, p, first_tick, 0);
      tt_feed[p] = 1;
      tt_sync[p] = (p % 4 == 0);
    end
    watchdog_ns = 400000.0;

    bring_up();
    feed_rc(0, PORTS - 1);
    base = model.cycle;
    wait_time(base + 1, 0);
    foreach (observer[p]) begin
      observer[p].window_cycles = 0;
      observer[p].window_used = 0;
      observer[p].window_open = 1;
      account[p].restart();
    end
    wait_time(base + 2, 0);
    foreach (observer[p]) begin
      real value;
      real raw = observer[p].utilization();
      observer[p].window_open = 0;
      account[p].finish($realtime);
      value = account[p].line_rate();
      $display("port %0d line rate %0.2f %%, raw %0.2f %% of %0d octet times, idle %0d: %0d unusable, %0d margin, %0d guard, %0d dispatcher, %0d feed",
               p, value, raw, observer[p].window_cycles, account[p].idle_octets, account[p].unusable,
               account[p].margin_loss, account[p].guard_loss, account[p].dispatcher_loss, account[p].feed_loss);
      check(account[p].idle_octets + observer[p].window_used == observer[p].window_cycles,
            $sformatf("port %0d idle account of %0d octet times disagrees with the window", p,
                      account[p].idle_octets));
      if (value < lowest) begin
        lowest = value;
        lowest_port = p;
      end
      if (raw < lowest_raw)
        lowest_raw = raw;
    end
    $display("FIGURE line_rate_pct %0.2f", lowest);
    $display("FIGURE line_rate_raw_pct %0.2f", lowest_raw);
    print_latency_figures();
    check(lowest >= 99.5, $sformatf("port %0d reaches %0.2f %% of line rate", lowest_port, lowest));
    finish_run(1);
  endtask

  // ==========================================================================
  // TT latency and jitter, triggers alone and coinciding
  // ==========================================================================

  task automatic run_tt_timing();
    int base;

    cluster = SHORT_CLUSTER;
    status_period = 500;
    tt_length_max = 200;
    rc_length_max = 250;
    enable_ports(0, PORTS - 1, 1, 0);
    // A port's triggers lie at least one frame, its gap and 40 ns apart.
    // Slot 3 is emptied by its trigger and refilled while slot 2 still waits.
    for (int p = 6; p <= 8; p++) begin
      add_entry(WORK, p, 300, 0);
      add_entry(WORK, p, 500 + 50 * (p - 6), 3);
    end
    add_entry(WORK, 0, 400, 0);
    // Port 11 carries RC frames only, so each of its triggers finds an empty
    // slot, and the second comes sooner than any waiting frame could end
    add_entry(WORK, 11, 300, 0);
    add_entry(WORK, 11, 380, 1);
    for (int p = 0; p < PORTS; p++) begin
      add_entry(WORK, p, 850, 2);
      tt_feed[p] = p != 11;
    end
    check(plan_tick[WORK][0].size() == 2 && plan_slot[WORK][0].size() == 2,
          $sformatf("%0d schedule entries planned for port 0, not 2", plan_tick[WORK][0].size()));
    check(plan_tick[WORK][11].size() == 3 && plan_slot[WORK][11].size() == 3,
          $sformatf("%0d schedule entries planned for port 11, not 3", plan_tick[WORK][11].size()));
    for (int p = 9; p <= 11; p++)
      plan_open_end[p] = 1;
    watchdog_ns = 300000.0;

    bring_up();
    feed_rc(6, 8);
    feed_rc(11, 11);
    base = model.cycle;
    wait_time(base + 3, 0);
    print_latency_figures();
    finish_run(1);
  endtask

  // ==========================================================================
  // Preempting and holding ports with short fragments
  // ==========================================================================

  task automatic run_preempt();
    int base;

    cluster = SHORT_CLUSTER;
    tt_length_min = 60;
    tt_length_max = 128;
    rc_length_min = 120;
    rc_length_max = 260;
    plan_enable[3] = 1;
    plan_enable[4] = 1;
    plan_enable[5] = 1;
    plan_preempt[3] = 1;
    plan_preempt[5] = 1;
    for (int i = 0; i < 3; i++) begin
      add_entry(WORK, 3, 200 + 250 * i, i);
      add_entry(WORK, 4, 250 + 250 * i, i);
      add_entry(WORK, 5, 200 + 250 * i + random.below(40), i);
    end
    tt_feed[3] = 1;
    tt_feed[4] = 1;
    tt_feed[5] = 1;
    plan_probes();
    watchdog_ns = 250000.0;

    bring_up();
    feed_rc(3, 5);
    base = model.cycle;
    fork
      probe_port(0, base, PROBE_SHORT);
      probe_port(6, base, PROBE_EVEN);
      probe_port(9, base, PROBE_ODD);
      hold_between_fragments(base + 3);
    join_none
    wait_time(base + 4, 0);
    stop_traffic();
    drain(20000.0);
    check_probes();
    check(observer[3].fragments_seen > 0, "no frame preempted on port 3");
    check(observer[5].fragments_seen > 0, "no frame preempted on port 5");
    check(observer[4].preemptable_seen == 0, "holding port 4 sent a preemptable frame");
    check(observer[4].express_seen > 10, "holding port 4 sent too few frames");
    $display("fragments: port 3 %0d, port 5 %0d; holding port 4 %0d express frames",
             observer[3].fragments_seen, observer[5].fragments_seen, observer[4].express_seen);
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // Gap fit probes against single triggers
  // ==========================================================================

  // Each probe is one RC frame whose last word is taken a set lead of cycles
  // before a trigger of its own port, which has no other RC traffic. The
  // leads step by one cycle across the point where the frame stops fitting
  // whole, and across the point where a first fragment of 60 octets stops
  // fitting, so that both sides of every decision are seen and a guard one
  // tick short lets a probe start that does not fit.
  localparam int PROBE_SHORT = 60;
  localparam int PROBE_EVEN  = 120;
  localparam int PROBE_ODD   = 123;

  frame_item probe_item[$];
  real       probe_trigger_ns[$];
  int        probe_outcome[PORTS][3];
  frame_item held_item;
  frame_item after_hold;

  function automatic void plan_probes();
    for (int i = 0; i < 3; i++) begin
      add_entry(WORK, 0, 200 + 330 * i, 3 + i);
      add_entry(WORK, 6, 280 + 330 * i, 3 + i);
    end
    add_entry(WORK, 9, 350, 3);
    add_entry(WORK, 9, 680, 4);
    foreach (plan_enable[p])
      if (p % 3 == 0 && p != 3) begin
        plan_enable[p] = 1;
        plan_preempt[p] = 1;
        tt_feed[p] = 1;
        observer[p].keep_log = 1;
      end
  endfunction

  function automatic int probe_lead(int length, int index);
    case (length)
      PROBE_SHORT: return 76 + index;
      PROBE_EVEN:  return 75 + index;
      default:     return 77 + index;
    endcase
  endfunction

  // Port 0 leaves its last trigger to the hold case
  task automatic probe_port(int port, int first_cycle, int length);
    int per_cycle = plan_tick[WORK][port].size();
    int count = (port == 0) ? 4 * per_cycle - 1 : 4 * per_cycle;
    for (int i = 0; i < count; i++) begin
      int cycle_number = first_cycle + i / per_cycle;
      int tick = plan_tick[WORK][port][i % per_cycle];
      frame_item item = make_frame(CLASS_RC, port, length, rc_vl_base + port % 3, -1, 0);
      wait_time(cycle_number, tick - probe_lead(length, i) - item.words.size());
      urgent[port / 3].push_back(item);
      wait_time(cycle_number, tick);
      probe_item.push_back(item);
      probe_trigger_ns.push_back($realtime);
    end
  endtask

  // A 360-octet frame is cut by the last trigger of port 0, and the port is
  // set to hold while its TT frame is on the wire.
  task automatic hold_between_fragments(int cycle_number);
    config_record_t records[$];
    int tick = plan_tick[WORK][0][2];
    held_item = make_frame(CLASS_RC, 0, 360, rc_vl_base, -1, 0);
    wait_time(cycle_number, tick - 120 - held_item.words.size());
    urgent[0].push_back(held_item);
    wait_time(cycle_number, tick + 2);
    records.push_back(record(0, 16'h0800, 64'h1));
    send_management(3, make_management(records));
    wait_time(cycle_number, tick + 90);
    after_hold = make_frame(CLASS_RC, 0, 100, rc_vl_base, -1, 0);
    urgent[0].push_back(after_hold);
  endtask

  function automatic int find_burst(int port, int unsigned id, int kind, int from);
    for (int i = from; i < observer[port].log_id.size(); i++)
      if (observer[port].log_id[i] == id && observer[port].log_kind[i] == kind)
        return i;
    return -1;
  endfunction

  // First express burst that starts within the TT latency of the trigger
  function automatic int find_tt_burst(int port, real trigger_ns);
    foreach (observer[port].log_start[i])
      if (observer[port].log_kind[i] == BURST_EXPRESS && observer[port].log_start[i] >= trigger_ns &&
          observer[port].log_start[i] <= trigger_ns + TT_LATENCY_MAX_CYCLES * core_period + TX_PERIOD)
        return i;
    return -1;
  endfunction

  // The probe's port is the only one of its partition, so its first word is
  // granted at the earliest, three cycles before the planned RC start S
  // allows, and its first octet leaves 30 ns ahead of S to within half a
  // clk_tx period. S lies 186 ns after the sample cycle's edge and the
  // planned TT start P lies 136 ns after the trigger edge, so the distance
  // is D = (P - S) / 10 ns + 5, rounded to whole ticks. A grant that waited
  // would start the probe later and make D too small, which keeps the idle
  // check safe but not the fit check, so both rely on the grant never
  // waiting here.
  function automatic int probe_distance(real start_ns, real trigger_ns);
    real planned_start_ns = start_ns + 3 * TICK_NS;
    real planned_tt_ns = trigger_ns + PLANNED_TT_START_NS;
    return int'($floor((planned_tt_ns - planned_start_ns + PLANNED_RC_START_NS - PLANNED_TT_START_NS) / TICK_NS
                       + 0.5));
  endfunction

  // Idle octets between the end of one burst and the start of the next
  function automatic real idle_octets(real end_ns, real start_ns);
    return (start_ns - end_ns) / OCTET_NS;
  endfunction

  task automatic check_probes();
    foreach (probe_item[n])
      check_probe(probe_item[n], probe_trigger_ns[n]);
    $display("probes (whole before TT, waited, cut): port 0 %0d %0d %0d, port 6 %0d %0d %0d, port 9 %0d %0d %0d",
             probe_outcome[0][0], probe_outcome[0][1], probe_outcome[0][2], probe_outcome[6][0],
             probe_outcome[6][1], probe_outcome[6][2], probe_outcome[9][0], probe_outcome[9][1],
             probe_outcome[9][2]);
    check(probe_outcome[0][0] > 0 && probe_outcome[0][1] > 0, "60-octet probes do not span the fit limit");
    check(probe_outcome[6][1] > 0 && probe_outcome[6][2] > 0, "120-octet probes do not span the cut limit");
    check(probe_outcome[9][2] > 0, "no 123-octet probe was cut");
    check_hold();
  endtask

  task automatic check_probe(frame_item item, real trigger_ns);
    int port = item.port;
    int tt = find_tt_burst(port, trigger_ns);
    int first = find_burst(port, item.id, BURST_WHOLE, 0);
    int next;
    real tt_start;
    real tt_end;
    int  distance;
    real guard_octets;
    string name = $sformatf("probe %0d of %0d octets on port %0d", item.id, item.length, port);

    if (first < 0)
      first = find_burst(port, item.id, BURST_FIRST, 0);
    check(tt >= 0 && first >= 0, $sformatf("%s or the TT frame of its trigger not seen", name));
    if (tt < 0 || first < 0)
      return;
    tt_start = observer[port].log_start[tt];
    tt_end = observer[port].log_end[tt];

    // Waited for the TT frame and its gap
    if (first > tt) begin
      probe_outcome[port][1]++;
      check(idle_octets(tt_end, observer[port].log_start[first]) >= MIN_GAP_OCTETS,
            $sformatf("%s starts %0.1f octets after the TT frame", name,
                      idle_octets(tt_end, observer[port].log_start[first])));
      return;
    end

    // Started ahead of the TT frame: the part sent must fit by the condition
    // at its distance and leave the full gap and the correction guard
    distance = probe_distance(observer[port].log_start[first], trigger_ns);
    guard_octets = correction_guard_ticks(distance) * TICK_NS / OCTET_NS;
    check(observer[port].log_octets[first] <= idle_fit_octets(distance),
          $sformatf("%s sent %0d octets ahead of the TT frame %0d ticks before the trigger, where %0d fit",
                    name, observer[port].log_octets[first], distance, idle_fit_octets(distance)));
    check(idle_octets(observer[port].log_end[first], tt_start) >= MIN_GAP_OCTETS + guard_octets,
          $sformatf("%s leaves %0.1f idle octets before the TT preamble, under the gap and a guard of %0d ticks",
                    name, idle_octets(observer[port].log_end[first], tt_start),
                    correction_guard_ticks(distance)));
    if (observer[port].log_kind[first] == BURST_WHOLE) begin
      probe_outcome[port][0]++;
      return;
    end

    // Cut: both parts carry at least 60 octets, the remainder resumes after
    // the TT frame, and the only legal cut of a 120-octet frame is at 60
    probe_outcome[port][2]++;
    next = find_burst(port, item.id, BURST_CONTINUATION, first + 1);
    check(next > tt, $sformatf("%s resumes before the TT frame of its trigger", name));
    if (next < 0)
      return;
    check(idle_octets(tt_end, observer[port].log_start[next]) >= MIN_GAP_OCTETS,
          $sformatf("%s resumes %0.1f octets after the TT frame", name,
                    idle_octets(tt_end, observer[port].log_start[next])));
    check(observer[port].log_octets[first] >= MIN_FRAGMENT_OCTETS &&
          observer[port].log_octets[next] >= MIN_FRAGMENT_OCTETS,
          $sformatf("%s cut into %0d and %0d octets", name, observer[port].log_octets[first],
                    observer[port].log_octets[next]));
    if (item.length == PROBE_EVEN)
      check(observer[port].log_octets[first] == 60,
            $sformatf("%s cut after %0d octets", name, observer[port].log_octets[first]));
  endtask

  // The held frame finishes with continuations, and the next one goes express
  task automatic check_hold();
    int first = find_burst(0, held_item.id, BURST_FIRST, 0);
    int next = find_burst(0, held_item.id, BURST_CONTINUATION, first + 1);
    int later = find_burst(0, after_hold.id, BURST_EXPRESS, 0);
    real landed = model.preempt_changed_ns[0];
    check(first >= 0 && next >= 0, "frame set to hold was not sent as fragments");
    check(held_item.delivered && held_item.fragments >= 2, "frame set to hold not reassembled from fragments");
    if (first >= 0 && next >= 0)
      check(landed > observer[0].log_end[first] && landed + MODE_WINDOW_NS < observer[0].log_start[next],
            $sformatf("hold write landed at %0.0f ns, not between fragments ending %0.0f ns and starting %0.0f ns",
                      landed, observer[0].log_end[first], observer[0].log_start[next]));
    check(later >= 0, "frame after the hold write not sent as an express frame");
  endtask

  // ==========================================================================
  // Mode switch near the boundary, and a request after the cutoff
  // ==========================================================================

  task automatic run_mode_switch();
    int base;
    config_record_t records[$];
    config_record_t late;
    expected_event expected;

    // The first request lands near tick 140, before the cutoff at tick 300
    cluster = 1700;
    enable_ports(0, 2, 0, 0);
    enable_ports(9, 11, 0, 0);
    for (int p = 0; p <= 2; p++) begin
      add_entry(WORK, p, 300, 0);
      add_entry(WORK, p, 600, 1);
      tt_feed[p] = 1;
    end
    // Ports 9 and 11 fire together while the switch is pending, so port 11
    // reads its next entry a cycle late, after the prefetch of its own empty
    // list in mode 0
    add_entry(WORK, 9, 450, 0);
    add_entry(WORK, 9, 700, 1);
    add_entry(WORK, 11, 450, 0);
    add_entry(WORK, 11, 700, 1);
    tt_feed[9] = 1;
    tt_feed[10] = 1;
    tt_feed[11] = 1;
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;

    // Mode 0 has entries at ticks 0 to 4 in slots that mode 1 never fires
    add_entry(OTHER, 0, 0, 4);
    add_entry(OTHER, 0, 500, 7);
    add_entry(OTHER, 1, 1, 4);
    add_entry(OTHER, 2, 2, 4);
    add_entry(OTHER, 9, 3, 4);
    add_entry(OTHER, 10, 4, 4);
    schedule_records(OTHER, records);
    // An entry beyond the end of port 11's empty list, never to be read
    records.push_back(record(3, (OTHER << 8) | (2 << 6) | 1, schedule_entry(1, 1, 800, 5)));
    write_records(records);
    load_slots(OTHER);
    wait_time(base + 1, 100);

    // Request, then a second one while the first is pending
    records.delete();
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(OTHER)));
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(WORK)));
    write_stream(0, records);

    // Writes landing around the boundary: the pending half is refused either
    // way, and the outgoing half is refused before and taken after it.
    wait_time(base + 1, cluster - 40);
    records.delete();
    late = record(1, (OTHER << 8) | (1 << 6) | 10, schedule_entry(0, 0, 0, 0));
    late.free_outcome = 1;
    records.push_back(late);
    late = record(0, (WORK << 8) | (2 << 6) | 20, schedule_entry(0, 0, 0, 0));
    late.free_outcome = 1;
    records.push_back(late);
    expected = model.expect_event(CODE_WRITE_REFUSED, SOURCE_TOP, -1, $realtime, $realtime + 6000.0);
    expected = model.expect_event(CODE_WRITE_REFUSED, SOURCE_TOP, REFUSED_ACTIVE_HALF, $realtime,
                                  $realtime + 6000.0);
    expected.optional = 1;
    write_stream(1, records);

    // Request after the cutoff takes effect one cluster cycle later. The
    // record is sent so that it lands about 5 ticks before the boundary,
    // which keeps it clear of both the cutoff and the boundary.
    wait_time(base + 2, cluster - LAND_CYCLES - 10);
    write_one(TARGET_TOP, REG_MODE_REQUEST, 64'(WORK));
    check(model.switch_pending && model.switch_cycle == ((base + 4) & 8'hFF),
          "late mode request not predicted to wait for the next cluster cycle");
    wait_time(base + 3, 300);
    check(model.active_mode == OTHER, "model left mode 0 before the late request's boundary");
    records.delete();
    records.push_back(record(0, (WORK << 8) | (1 << 6) | 12, schedule_entry(0, 0, 0, 0)));
    records.push_back(record(0, (OTHER << 8) | (1 << 6) | 12, schedule_entry(0, 0, 0, 0)));
    write_stream(2, records);
    wait_time(base + 5, 100);
    check(model.active_mode == WORK, "model did not return to mode 1");
    finish_run(0);
  endtask

  // ==========================================================================
  // Time corrections next to triggers and across the boundary
  // ==========================================================================

  // A negative correction holds from its landing, which the bench knows only
  // to a few cycles. A positive one doubles an increment every 256 cycles at
  // a phase of the design's own, so the model may be one tick off meanwhile.
  task automatic correct_time(int ticks);
    int magnitude = ticks < 0 ? -ticks : ticks;
    if (ticks < 0) begin
      model.time_uncertain_until = $realtime + real'(MANAGEMENT_PACE + 200 + magnitude) * core_period;
      model.time_tolerance_ns = real'(magnitude + 2) * core_period;
    end else begin
      model.time_uncertain_until = $realtime + real'(MANAGEMENT_PACE + 200 + SLEW_SPACING_CYCLES * magnitude) *
                                   core_period;
      model.time_tolerance_ns = 2.0 * core_period;
    end
    write_one(TARGET_TOP, REG_CORRECTION, 64'(16'(ticks)));
  endtask

  task automatic run_time_correction();
    int base;

    // Triggers on neighbouring ticks sit on different ports, because one
    // port's triggers must lie a frame time apart.
    cluster = SHORT_CLUSTER;
    tt_length_max = 128;
    for (int p = 0; p < 4; p++) begin
      add_entry(WORK, p, 300 + 2 * p, 0);
      add_entry(WORK, p + 4, 600 + p, 0);
    end
    add_entry(WORK, 8, cluster - 10, 0);
    add_entry(WORK, 9, cluster - 5, 0);
    add_entry(WORK, 10, 0, 0);
    add_entry(WORK, 11, 2, 0);
    add_entry(WORK, 11, 500, 1);
    add_entry(WORK, 7, cluster - 1, 1);
    foreach (tt_feed[p])
      if (plan_tick[WORK][p].size() > 0) begin
        tt_feed[p] = 1;
        plan_enable[p] = 1;
      end
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;
    wait_time(base + 1, 240);
    correct_time(3);
    wait_time(base + 2, 520);
    correct_time(-20);
    // Two short corrections land on the last two ticks of a cycle, so one of
    // them would step over the last tick if the time base let a double step
    // cross the boundary. Each has ended before the next one is written.
    wait_time(base + 3, cluster - LAND_CYCLES - 6);
    correct_time(2);
    wait_time(base + 4, cluster - LAND_CYCLES - 5);
    correct_time(2);
    wait_time(base + 5, cluster - 75);
    correct_time(-30);
    wait_time(base + 7, 500);
    finish_run(0);
  endtask

  // ==========================================================================
  // Transmit reset alone in mid-traffic
  // ==========================================================================

  task automatic run_reset_tx();
    int base;
    frame_item first_access;

    cluster = SHORT_CLUSTER;
    rc_length_max = 300;
    enable_ports(0, PORTS - 1, 1, 0);
    for (int p = 0; p < PORTS; p++) begin
      add_entry(WORK, p, 200 + 10 * p, 0);
      add_entry(WORK, p, 600 + 10 * p, 1);
      tt_feed[p] = 1;
    end
    // Port 4 fires inside the reset, port 2 just after it, port 3 well after it
    plan_tick[WORK][4][1] = 440;
    plan_tick[WORK][4].push_back(650);
    plan_slot[WORK][4].push_back(1);
    plan_slot[WORK][4][1] = 2;
    plan_tick[WORK][2][1] = 486;
    plan_tick[WORK][3][1] = 530;
    watchdog_ns = 250000.0;

    bring_up();
    feed_rc(0, PORTS - 1);
    base = model.cycle;
    wait_time(base + 1, 400);
    #(real'(random.below(80)) * 0.1);

    rst_tx_n = 0;
    model.transmit_reset($realtime);
    foreach (observer[p]) begin
      observer[p].allow_abort = 1;
      observer[p].require_idle = 1;
    end
    #(100.0 * TX_PERIOD);

    rst_tx_n = 1;
    model.transmit_release($realtime);
    $display("transmit reset released at %0.1f ns: %0d bursts cut", $realtime,
             observer[0].aborted + observer[1].aborted + observer[2].aborted + observer[3].aborted +
             observer[4].aborted + observer[5].aborted + observer[6].aborted + observer[7].aborted +
             observer[8].aborted + observer[9].aborted + observer[10].aborted + observer[11].aborted);
    foreach (observer[p]) begin
      observer[p].require_idle = 0;
      observer[p].restart();
    end
    first_access = make_frame(CLASS_RC, 1, 100, rc_vl_base + 1, -1, 0);
    urgent[0].push_front(first_access);
    #(TX_PERIOD);
    foreach (observer[p])
      observer[p].allow_abort = 0;

    wait_time(base + 2, 900);
    check(first_access.delivered, "frame sent right after the transmit reset never left");
    finish_run(0);
  endtask

  // ==========================================================================
  // Core reset alone in mid-traffic
  // ==========================================================================

  task automatic run_reset_core();
    int base;
    bit busy[PORTS];
    int errors_before[PORTS];
    int completed_before[PORTS];
    config_record_t records[$];
    frame_item first_frame;

    cluster = SHORT_CLUSTER;
    status_period = 500;
    rc_length_max = 300;
    enable_ports(0, PORTS - 1, 0, 1);
    for (int p = 0; p < PORTS; p++) begin
      add_entry(WORK, p, 250 + 20 * p, 0);
      add_entry(WORK, p, 700, 1);
      tt_feed[p] = 1;
    end
    watchdog_ns = 250000.0;

    bring_up();
    feed_rc(0, PORTS - 1);
    base = model.cycle;
    // Between the two triggers, while the later TT frames are on the wire
    wait_time(base + 1, 480 + random.below(100));
    #(real'(random.below(90)) * 0.1);

    foreach (observer[p]) begin
      busy[p] = observer[p].in_burst;
      errors_before[p] = observer[p].aborted;
      completed_before[p] = observer[p].done.size() + observer[p].express_seen + observer[p].preemptable_seen +
                            observer[p].fragments_seen;
      observer[p].allow_abort = 1;
    end
    rst_core_n = 0;
    model.core_reset($realtime);
    core_released = 0;
    foreach (rc_feed[p])
      rc_feed[p] = 0;
    for (int k = 0; k < 4; k++) begin
      urgent[k].delete();
      bulk[k].delete();
    end
    foreach (rc_items[p])
      rc_items[p].delete();
    landing_record.delete();
    landing_time.delete();
    refill_port.delete();
    refill_slot.delete();
    refill_time.delete();
    model.fired_port.delete();
    model.fired_slot.delete();

    // Every port ends its frame within a few transmit cycles, with error
    #(200.0);
    $display("core reset at %0.1f ns: %0d ports were sending", $realtime - 200.0, busy.sum() with (int'(item)));
    check(busy.sum() with (int'(item)) > 0, "no port was sending at the core reset");
    foreach (observer[p]) begin
      int completed = observer[p].express_seen + observer[p].preemptable_seen + observer[p].fragments_seen;
      check(!observer[p].in_burst, $sformatf("port %0d still sending 200 ns into core reset", p));
      if (busy[p])
        check(observer[p].aborted > errors_before[p] || completed > completed_before[p],
              $sformatf("port %0d frame neither ended with error nor completed at core reset", p));
      observer[p].require_idle = 0;
    end
    #(50.0 * core_period);

    // The first management frame waits for the first credit after reset
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'(status_period)));
    first_frame = make_management(records);
    urgent[0].push_back(first_frame);
    foreach (observer[p]) begin
      observer[p].allow_abort = 0;
      observer[p].restart();
    end
    release_core();
    wait_taken(first_frame);
    wait_cycles(MANAGEMENT_PACE);

    foreach (tt_feed[p])
      tt_feed[p] = 0;
    configure_rc();
    feed_rc(0, PORTS - 1);
    wait_cycles(1500);
    finish_run(1);
  endtask

  // ==========================================================================
  // Flooded port, TT reserve and a missing TT frame
  // ==========================================================================

  task automatic run_flood();
    int base;
    int queued;
    int dropped = 0;
    frame_item opener;
    frame_item flood[$];
    frame_item crossing;
    frame_item after_release;
    frame_item overflow;

    cluster = SHORT_CLUSTER;
    status_period = 500;
    tt_length_min = 200;
    tt_length_max = 400;
    enable_ports(3, 5, 1, 0);
    add_entry(WORK, 3, 200, 0);
    add_entry(WORK, 4, 300, 0);
    add_entry(WORK, 5, 400, 0);
    tt_feed[3] = 1;
    tt_feed[4] = 1;
    tt_feed[5] = 1;
    plan_vl.push_back(200);
    plan_vl_partition.push_back(1);
    plan_bag.push_back(2000);
    enable_ports(0, 1, 0, 0);
    add_entry(WORK, 0, 600, 0);
    add_entry(WORK, 1, 700, 1);
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;

    // Port 1 fills 59 of its 64 blocks and all four sync entries. Slots 3 to
    // 7 are never triggered, so their frames hold blocks 0 to 47 and three
    // entries, while the frame of slot 1 takes blocks 48 to 55 and the first.
    queued = urgent[0].size();
    urgent[0].push_back(make_frame(CLASS_TT, 1, 1514, 0, 4, 0));
    urgent[0].push_back(make_frame(CLASS_TT, 1, 1514, 0, 3, 0));
    crossing = make_frame(CLASS_TT, 1, 500, 0, 1, 1);
    urgent[0].push_back(crossing);
    for (int s = 5; s < SLOTS; s++)
      urgent[0].push_back(make_frame(CLASS_TT, 1, 60, 0, s, 1));
    check(urgent[0].size() == queued + 6,
          $sformatf("%0d of the 6 frames of port 1 queued on stream 0", urgent[0].size() - queued));

    after_release = make_frame(CLASS_TT, 0, 1000, 0, 0, 0);
    fork
      replace_four_times(after_release);
    join_none

    wait_time(base + 1, 500);
    tt_skip_once[5][0] = 1;

    // One frame opens the VL, after which its bag holds every other one
    opener = make_frame(CLASS_RC, 4, 500, 200, -1, 0);
    bulk[1].push_back(opener);
    while (!opener.delivered && model.cycle < base + 4)
      @(edge_done);
    check(opener.delivered, "first frame of the flooded VL never left");
    for (int i = 0; i < 12; i++) begin
      frame_item item = make_frame(CLASS_RC, 4, 500, 200, -1, 0);
      flood.push_back(item);
      bulk[1].push_back(item);
    end
    base = model.cycle;
    wait_time(base + 2, 500);
    foreach (flood[i])
      if (flood[i].drop_certain)
        dropped++;
    check(dropped >= 6, $sformatf("only %0d flood frames predicted dropped", dropped));
    $display("flood: %0d of %0d frames dropped for lack of blocks", dropped, flood.size());

    // Port 3 holds 60 blocks in idle slots, so a frame of 8 blocks for its
    // scheduled slot finds no room and is dropped.
    tt_feed[3] = 0;
    wait_time(model.cycle + 1, 300);
    urgent[1].push_back(make_frame(CLASS_TT, 3, 1514, 0, 4, 0));
    urgent[1].push_back(make_frame(CLASS_TT, 3, 1514, 0, 5, 0));
    urgent[1].push_back(make_frame(CLASS_TT, 3, 760, 0, 6, 0));
    overflow = make_frame(CLASS_TT, 3, 500, 0, 0, 0);
    urgent[1].push_back(overflow);
    wait_taken(overflow);
    check(overflow.drop_certain, "TT frame without room on port 3 not predicted dropped");
    wait_time(model.cycle + 1, 300);
    check(crossing.delivered, "TT frame stored across the last free blocks of port 1 never left");
    check(after_release.delivered, "TT frame stored after four replacements on port 0 never left");
    finish_run(1);
  endtask

  // Port 0 replaces the frame of an idle slot four times, then sends a frame
  // that needs 16 of the 40 blocks left free. How soon a replaced chain is
  // back on the free list is not specified, so each frame waits 100 cycles.
  task automatic replace_four_times(frame_item last);
    for (int i = 0; i < 5; i++) begin
      frame_item item = make_frame(CLASS_TT, 0, 1514, 0, 4, 0);
      urgent[0].push_back(item);
      wait_taken(item);
      wait_cycles(100);
    end
    urgent[0].push_back(last);
  endtask

  // ==========================================================================
  // Refused writes, simultaneous management frames and bad frames
  // ==========================================================================

  task automatic send_bad(int stream, bit [31:0] tag, int words, int source, int reason);
    frame_item item;
    item = new();
    next_id++;
    item.id = next_id;
    item.kind = CLASS_RESERVED;
    item.malformed = 1;
    item.bad_source = source;
    item.bad_reason = reason;
    item.words.push_back(tag);
    for (int w = 0; w < words; w++)
      item.words.push_back(random.next());
    foreach (item.words[i]) begin
      item.tag_first.push_back(i == 0);
      item.tag_last.push_back(i == item.words.size() - 1);
    end
    urgent[stream].push_back(item);
    wait_taken(item);
    wait_cycles(200);
  endtask

  task automatic run_config_errors();
    int base;
    config_record_t records[$];
    config_record_t bad;
    frame_item simultaneous[4];
    frame_item behind;
    expected_event expected;

    enable_ports(1, 1, 0, 0);
    watchdog_ns = 200000.0;

    power_on();
    configure_rc();

    // Unknown opcode, target and addresses, then a write to the active half
    bad = record(0, 16'h0800, 64'h1);
    bad.opcode = 2;
    records.push_back(bad);
    records.push_back(record(5, 16'h0000, 64'h0));
    records.push_back(record(TARGET_TOP, 16'h0010, 64'h0));
    records.push_back(record(0, 16'h0300, 64'h0));
    records.push_back(record(0, 16'h01C0, schedule_entry(1, 1, 100, 0)));
    write_stream(0, records);
    records.delete();
    records.push_back(record(0, 16'h0005 | (OTHER << 8), schedule_entry(1, 1, 100, 0)));
    write_stream(0, records);

    // One management frame on every stream in the same cycle
    for (int k = 0; k < 4; k++) begin
      records.delete();
      records.push_back(record(k, 16'h0800 + (k == 3 ? 1 : 2), 64'h1));
      for (int v = 0; v < 4; v++)
        records.push_back(record(k, 16'h0400 + 100 + v, 64'(v)));
      simultaneous[k] = make_management(records);
    end
    records.delete();
    records.push_back(record(3, 16'h0800 + 2, 64'h3));
    records[0].free_outcome = 1;
    behind = make_management(records);
    @(edge_done);
    for (int k = 0; k < 4; k++)
      urgent[k].push_back(simultaneous[k]);
    urgent[3].push_back(behind);
    wait_taken(behind);
    expected = model.expect_event(CODE_MGMT_DROPPED, SOURCE_PARTITION + 3, 0, $realtime - 500.0,
                                  $realtime + 3000.0);
    wait_cycles(MANAGEMENT_PACE);

    // Ports 2, 5, 8 and 10 were enabled by those frames, port 11 stays disabled
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2; i++)
        bulk[k].push_back(make_frame(CLASS_RC, k == 3 ? 10 : 3 * k + 2, 80 + 40 * i, 100 + i, -1, 0));
    bulk[3].push_back(make_frame(CLASS_RC, 11, 100, 100, -1, 0));
    wait_cycles(300);

    // Bad frames, spaced so that the event queue never fills
    send_bad(1, {2'd3, 2'd0, 1'b0, 11'd100, 8'h00, 8'h01}, 25, SOURCE_PARTITION + 1, BAD_CLASS);
    send_bad(1, {2'd1, 2'd3, 1'b0, 11'd100, 8'h00, 8'h01}, 25, SOURCE_PARTITION + 1, BAD_PORT);
    send_bad(1, {2'd1, 2'd0, 1'b0, 11'd59, 8'h00, 8'h01}, 15, 3, BAD_LENGTH);
    send_bad(1, {2'd0, 2'd1, 1'b0, 11'd1515, 8'h00, 8'h00}, 379, 4, BAD_LENGTH);
    send_bad(1, {2'd1, 2'd2, 1'b1, 11'd37, 8'h00, 8'h01}, 10, 5, BAD_LENGTH);
    send_bad(1, {2'd2, 2'd0, 1'b0, 11'd13, 8'h00, 8'h00}, 4, SOURCE_PARTITION + 1, BAD_LENGTH);
    send_bad(2, {2'd0, 2'd3, 1'b0, 11'd100, 8'h00, 8'h02}, 25, SOURCE_PARTITION + 2, BAD_PORT);
    send_bad(2, {2'd0, 2'd1, 1'b0, 11'd1600, 8'h00, 8'h02}, 25, 7, BAD_LENGTH);

    wait_cycles(500);
    finish_run(0);
  endtask

  // ==========================================================================
  // Sync frames whose correction carries across words, under full load
  // ==========================================================================

  task automatic run_sync_carry();
    carry_clocks = 1;
    rc_sync_every = 2;
    rc_length_min = 64;
    rc_length_max = 400;
    rc_depth = 4;
    enable_ports(0, PORTS - 1, 1, 0);
    watchdog_ns = 150000.0;

    power_on();
    configure_rc();
    feed_rc(0, PORTS - 1);
    wait_cycles(2000);
    check(model.sync_checked >= 40, $sformatf("only %0d sync frames checked", model.sync_checked));
    finish_run(0);
  endtask

  // ==========================================================================
  // One port saturated by long RC frames while the others fire TT frames
  // ==========================================================================

  task automatic run_saturate();
    int base;

    cluster = SHORT_CLUSTER;
    rc_length_min = 960;
    rc_length_max = 960;
    rc_depth = 2;
    tt_length_max = 200;
    enable_ports(0, PORTS - 1, 0, 0);
    add_entry(WORK, 1, 150, 0);
    add_entry(WORK, 2, 150, 0);
    add_entry(WORK, 1, 400, 1);
    add_entry(WORK, 2, 400, 1);
    add_entry(WORK, 1, 650, 2);
    add_entry(WORK, 2, 800, 2);
    for (int p = 3; p < PORTS; p++)
      add_entry(WORK, p, 400, 0);
    for (int p = 1; p < PORTS; p++)
      tt_feed[p] = 1;
    watchdog_ns = 250000.0;

    bring_up();
    feed_rc(0, 0);
    base = model.cycle;
    wait_time(base + 1, 0);
    observer[0].window_cycles = 0;
    observer[0].window_used = 0;
    observer[0].window_open = 1;
    wait_time(base + 3, 0);
    observer[0].window_open = 0;
    $display("saturated port 0 utilization %0.2f %%", observer[0].utilization());
    check(observer[0].utilization() >= 95.0,
          $sformatf("port 0 not saturated (%0.2f %%)", observer[0].utilization()));
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // RC regulator intervals and status frames
  // ==========================================================================

  // VLs of the spacing and queue-order cases on partitions 0 to 2, and of
  // the restart case on every partition
  localparam int SHARED_VL   = 41;
  localparam int SHARED_BAG  = 8;
  localparam int HIGH_VL     = 200;
  localparam int QUEUED_VL   = 43;
  localparam int QUEUED_BAG  = 8;
  localparam int SPACED      = 3;
  localparam int RESTART_VL  = 40;
  localparam int RESTART_BAG = 8;

  // VLs of the model's variant cases on every partition. Writes beside an
  // admission run on two partitions at a time, so that only one management
  // frame at a time passes the decoder, and trains of frames on local port 1.
  localparam int BESIDE_VL      = 44;
  localparam int BESIDE_BAG     = 8;
  localparam int BESIDE_TRIALS  = 4;
  localparam int BESIDE_FIRST   = 6;
  localparam int BESIDE_NEXT    = 80;
  localparam int BESIDE_STAGGER = 80;
  localparam int TRAIN_VL       = 42;
  localparam int TRAIN_BAG      = 1;
  localparam int TRAIN_TRIALS   = 2;
  localparam int TRAIN_FIRST    = -6;
  localparam int TRAIN_STAGGER  = 50;
  localparam int VARIANT_LIMIT  = 4000;

  frame_item spaced_first[SPACED];
  frame_item spaced_between[SPACED];
  frame_item spaced_second[SPACED];
  frame_item high_frames[PARTITIONS][$];
  bit        variants_done = 0;

  task automatic run_regulator();
    frame_item slow[$];
    frame_item slower[$];
    real unit = REGULATOR_UNIT * core_period;

    status_period = 300;
    enable_ports(9, 11, 0, 1);
    plan_vl = {10, 11, 12};
    plan_vl_partition = {3, 3, 3};
    plan_bag = {2, 5, 0};
    enable_ports(0, 8, 0, 0);
    for (int k = 0; k < PARTITIONS; k++) begin
      plan_vl.push_back(RESTART_VL);
      plan_vl_partition.push_back(k);
      plan_bag.push_back(RESTART_BAG);
    end
    for (int k = 0; k < PARTITIONS; k++) begin
      plan_vl.push_back(TRAIN_VL);
      plan_vl_partition.push_back(k);
      plan_bag.push_back(TRAIN_BAG);
      for (int i = 0; i < 2; i++) begin
        plan_vl.push_back(BESIDE_VL + i);
        plan_vl_partition.push_back(k);
        plan_bag.push_back(BESIDE_BAG);
      end
    end
    for (int k = 0; k < SPACED; k++) begin
      plan_vl.push_back(SHARED_VL);
      plan_vl_partition.push_back(k);
      plan_bag.push_back(SHARED_BAG);
      plan_vl.push_back(HIGH_VL);
      plan_vl_partition.push_back(k);
      plan_bag.push_back(0);
      plan_vl.push_back(QUEUED_VL);
      plan_vl_partition.push_back(k);
      plan_bag.push_back(QUEUED_BAG);
    end
    watchdog_ns = 250000.0;

    power_on();
    configure_rc();
    fork
      begin
        for (int k = 0; k < PARTITIONS; k++)
          restart_on_write(k);
        variant_cases();
      end
    join_none
    for (int k = 0; k < SPACED; k++)
      fork
        automatic int partition = k;
        space_after_other_pick(partition);
        queue_high_link(partition);
      join_none
    for (int i = 0; i < 6; i++) begin
      frame_item item = make_frame(CLASS_RC, 9, 100, 10, -1, 0);
      slow.push_back(item);
      bulk[3].push_back(item);
      if (i < 4) begin
        item = make_frame(CLASS_RC, 10, 200, 11, -1, 0);
        slower.push_back(item);
        bulk[3].push_back(item);
      end
      bulk[3].push_back(make_frame(CLASS_RC, 11, 300, 12, -1, 0));
    end

    // Credit withheld for a while: the builder must wait, not overrun
    wait_cycles(400);
    monitor_hold = 1;
    wait_cycles(400);
    monitor_hold = 0;

    wait_cycles(2600);
    for (int i = 0; i < VARIANT_LIMIT && !variants_done; i++)
      @(edge_done);
    check(variants_done, "regulator variant cases not finished");
    for (int i = 1; i < slow.size(); i++)
      check_interval(slow[i - 1], slow[i], 2.0 * unit);
    foreach (slow[i])
      check_prompt(slow[i]);
    for (int i = 1; i < slower.size(); i++)
      check_interval(slower[i - 1], slower[i], 5.0 * unit);
    for (int k = 0; k < SPACED; k++) begin
      check_interval(spaced_first[k], spaced_second[k], real'(SHARED_BAG) * unit);
      check(spaced_between[k].delivered,
            $sformatf("frame between the frames of VL %0d on port %0d not delivered", SHARED_VL, 3 * k + 1));
      check(high_frames[k].size() == 6, $sformatf("%0d frames made for port %0d", high_frames[k].size(), 3 * k + 2));
      foreach (high_frames[k][i])
        check(high_frames[k][i].delivered,
              $sformatf("frame %0d of %0d on port %0d not delivered (VL %0d)", i, high_frames[k].size(), 3 * k + 2,
                        high_frames[k][i].vl));
      check_waiting_second(k);
    end
    finish_run(1);
  endtask

  // The next frame of VL 41 arrives after its predecessor has left and the
  // port has picked a frame of another VL, so the port no longer keeps the
  // bound. Its spacing then comes from the last time in the interval SRAM.
  task automatic space_after_other_pick(int partition);
    int port = 3 * partition + 1;
    spaced_first[partition] = make_frame(CLASS_RC, port, 100, SHARED_VL, -1, 0);
    spaced_between[partition] = make_frame(CLASS_RC, port, 100, rc_vl_base + 1, -1, 0);
    spaced_second[partition] = make_frame(CLASS_RC, port, 100, SHARED_VL, -1, 0);
    bulk[partition].push_back(spaced_first[partition]);
    wait_delivered(spaced_first[partition], 2000);
    bulk[partition].push_back(spaced_between[partition]);
    wait_delivered(spaced_between[partition], 2000);
    bulk[partition].push_back(spaced_second[partition]);
  endtask

  task automatic wait_delivered(frame_item item, int limit);
    for (int i = 0; i < limit && !item.delivered; i++)
      @(edge_done);
  endtask

  // Local port 2 queues frames of VL 200 behind a long frame, so that
  // entries with bit 7 of their VL set move down the queue before they are
  // picked. Each later frame of VL 200 waits behind the one before and must
  // be released when that one is picked. Ahead of the long frame goes a
  // frame of VL 43 (bag 10.24 us), and the second frame of VL 43 comes
  // between the first two of VL 200. It is admitted within the bag of the
  // first, after that one has left and while the first of VL 200 waits for
  // the long frame, so it enters queue entry 1 with an eligible time still
  // to come, which must be kept there and moved down with it. The second of
  // VL 200 then moves from entry 2 to entry 1 when the first is picked. The
  // array holds a queue for every partition, because Verilator 5.046 keeps
  // only the last of several pushes in a row to an element of an array of
  // queues whose size is not a power of two, when the index is a variable.
  task automatic queue_high_link(int partition);
    int port = 3 * partition + 2;
    int queued = bulk[partition].size();
    for (int i = 0; i < 6; i++)
      high_frames[partition].push_back(make_frame(CLASS_RC, port, i == 1 ? 1514 : 100,
                                                  i == 0 || i == 3 ? QUEUED_VL :
                                                  i == 1 ? rc_vl_base + 2 : HIGH_VL, -1, 0));
    foreach (high_frames[partition][i])
      bulk[partition].push_back(high_frames[partition][i]);
    check(bulk[partition].size() == queued + high_frames[partition].size(),
          $sformatf("%0d of the frames of port %0d queued on stream %0d", bulk[partition].size() - queued, port,
                    partition));
  endtask

  // The second frame of VL 43 was stored within the bag of the first one's
  // departure, while the frame ahead of it in the queue still waited for the
  // long frame, so it entered queue entry 1 not yet eligible.
  task automatic check_waiting_second(int partition);
    frame_item first = high_frames[partition][0];
    frame_item ahead = high_frames[partition][2];
    frame_item second = high_frames[partition][3];
    real interval = real'(QUEUED_BAG * REGULATOR_UNIT) * core_period;
    if (!(first.delivered && ahead.delivered && second.delivered))
      return;
    check(second.last_time < first.departure_ns + interval - 1000.0 && ahead.departure_ns > second.last_time,
          $sformatf("second frame of VL %0d on port %0d stored at %0.0f ns, first left %0.0f ns, frame ahead %0.0f ns",
                    QUEUED_VL, 3 * partition + 2, second.last_time, first.departure_ns, ahead.departure_ns));
  endtask

  // A bag write between two frames of VL 40 restarts the VL, so the second
  // frame leaves at once although it comes well inside the old and new bag.
  // Local port 0 of each partition takes its turn once it has nothing queued.
  // The write follows a departure with no admission behind it, so it must
  // not wait for one.
  task automatic restart_on_write(int partition);
    config_record_t records[$];
    int port = 3 * partition;
    frame_item first = make_frame(CLASS_RC, port, 60, RESTART_VL, -1, 0);
    frame_item second = make_frame(CLASS_RC, port, 60, RESTART_VL, -1, 0);
    for (int i = 0; i < 3000 && model.rc_queue[port].size() > 0; i++)
      @(edge_done);
    check(model.rc_queue[port].size() == 0, $sformatf("port %0d still busy before its bag write", port));
    bulk[partition].push_back(first);
    wait_taken(first);
    wait_cycles(100);
    records.push_back(record(partition, 16'h0400 + RESTART_VL, 64'(RESTART_BAG)));
    send_management((partition + 1) % 4, make_management(records));
    wait_cycles(LAND_CYCLES + 100);
    bulk[partition].push_back(second);
    wait_taken(second);
    wait_cycles(200);
    check(first.delivered && second.delivered,
          $sformatf("frame of VL %0d on port %0d not delivered", RESTART_VL, port));
    check(second.departure_ns - second.last_time <= RC_START_NS + TX_PERIOD,
          $sformatf("VL %0d frame on port %0d after a bag write left %0.0f ns after its last word", RESTART_VL, port,
                    second.departure_ns - second.last_time));
  endtask

  // ==========================================================================
  // Regulator model variants: writes beside an admission, trains of one VL
  // ==========================================================================

  task automatic variant_cases();
    wait_quiet(2000);
    fork
      for (int j = 0; j < BESIDE_TRIALS; j++)
        write_beside_admission(0, j, BESIDE_FIRST + 2 * j);
      begin
        wait_cycles(BESIDE_STAGGER);
        for (int j = 0; j < BESIDE_TRIALS; j++)
          write_beside_admission(2, j, BESIDE_FIRST + 2 * j + 1);
      end
    join
    for (int k = 0; k < PARTITIONS; k++)
      fork
        automatic int partition = k;
        begin
          wait_cycles(TRAIN_STAGGER * partition);
          for (int j = 0; j < TRAIN_TRIALS; j++)
            train_trial(partition, TRAIN_FIRST + PARTITIONS * j + partition);
        end
      join_none
    wait fork;
    variants_done = 1;
  endtask

  // Every RC frame so far has left and no write is in flight
  task automatic wait_quiet(int limit);
    for (int i = 0; i < limit; i++) begin
      bit busy = landing_time.size() > 0;
      for (int p = 0; p < PORTS; p++)
        if (model.rc_queue[p].size() > 0)
          busy = 1;
      for (int k = 0; k < 4; k++)
        if (urgent[k].size() > 0 || bulk[k].size() > 0 || stream_frame[k] != null)
          busy = 1;
      if (!busy)
        return;
      @(edge_done);
    end
    fail("regulator run not quiet before its variant cases");
  endtask

  // Sent on an idle port within the RC start of its last word
  function automatic void check_at_once(frame_item item, string name);
    check(item.delivered, $sformatf("%s not sent", name));
    if (item.delivered)
      check(item.departure_ns - item.last_time <= RC_START_NS + TX_PERIOD,
            $sformatf("%s left %0.0f ns after its last word", name, item.departure_ns - item.last_time));
  endfunction

  // A frame of VL 44 or 45 reads its entry fresh, with a bag of 10.24 us,
  // while a write of bag 0 to the same entry arrives, one cycle later at
  // each trial. The write must wait for the write-back, so that the next
  // frame of the VL is the first after the write and leaves at once. A write
  // that lands before the read gives that frame bag 0, so the next one
  // leaves at once either way. The second record makes the other VL fresh
  // with the long bag for the next trial.
  task automatic write_beside_admission(int partition, int trial, int offset);
    config_record_t records[$];
    int port = 3 * partition;
    int link = BESIDE_VL + trial % 2;
    frame_item admitted = make_frame(CLASS_RC, port, 60, link, -1, 0);
    frame_item next = make_frame(CLASS_RC, port, 60, link, -1, 0);

    records.push_back(record(partition, 16'h0400 + link, 64'h0));
    records.push_back(record(partition, 16'h0400 + (link ^ 1), 64'(BESIDE_BAG)));
    urgent[(partition + 1) % 4].push_back(make_management(records));
    wait_cycles(offset);
    urgent[partition].push_back(admitted);
    wait_taken(admitted);
    wait_cycles(BESIDE_NEXT);
    urgent[partition].push_back(next);
    wait_delivered(next, BESIDE_BAG * REGULATOR_UNIT + 300);
    if (verbose)
      $display("write beside admission on port %0d at offset %0d: last words %0.1f, %0.1f, first octets %0.1f, %0.1f",
               port, offset, admitted.last_time, next.last_time, admitted.departure_ns, next.departure_ns);
    check_at_once(next, $sformatf("frame of VL %0d on port %0d after a write beside an admission at offset %0d", link,
                                  port, offset));
  endtask

  // Four frames of VL 42 (bag 1.28 us) on local port 1, after a bag write.
  // The first is exempt from the bound of the last frame before the write
  // and leaves at once. The second is admitted 16 cycles after the first,
  // the closest that the stream allows, so it must read the fresh bit that
  // the first has just cleared and keep the bag. The third is queued when
  // the second departs and takes its bound then. The last word of the fourth
  // is taken a set number of cycles from the third one's departure, which
  // moves by one cycle from trial to trial, so that its admission passes the
  // departure and the write of its last time. The next trial's bag write
  // follows the fourth admission, so the fourth frame keeps its bound.
  task automatic train_trial(int partition, int offset);
    config_record_t records[$];
    frame_item frames[4];
    int port = 3 * partition + 1;
    real interval = real'(TRAIN_BAG * REGULATOR_UNIT) * core_period;
    real arrival;

    foreach (frames[i])
      frames[i] = make_frame(CLASS_RC, port, 60, TRAIN_VL, -1, 0);
    for (int i = 0; i < 3; i++)
      urgent[partition].push_back(frames[i]);
    wait_delivered(frames[1], 3 * TRAIN_BAG * REGULATOR_UNIT);

    // The third frame departs about a bag after the second one's first octet
    arrival = frames[1].departure_ns + interval + real'(offset - frames[3].words.size()) * core_period;
    while ($realtime < arrival)
      @(edge_done);
    records.push_back(record(partition, 16'h0400 + TRAIN_VL, 64'(TRAIN_BAG)));
    urgent[partition].push_back(frames[3]);
    urgent[partition].push_back(make_management(records));
    wait_delivered(frames[3], 3 * TRAIN_BAG * REGULATOR_UNIT);
    if (verbose)
      foreach (frames[i])
        $display("train on port %0d at offset %0d: frame %0d last word %0.1f first octet %0.1f", port, offset, i,
                 frames[i].last_time, frames[i].departure_ns);

    check_at_once(frames[0], $sformatf("first frame of VL %0d on port %0d after a bag write (offset %0d)", TRAIN_VL,
                                       port, offset));
    for (int i = 1; i < 4; i++) begin
      real spacing = frames[i].departure_ns - frames[i - 1].departure_ns;
      check(frames[i - 1].delivered && frames[i].delivered,
            $sformatf("frame %0d or %0d of VL %0d on port %0d not sent (offset %0d)", i - 1, i, TRAIN_VL, port,
                      offset));
      if (frames[i - 1].delivered && frames[i].delivered)
        check(spacing >= interval - 1.0 &&
              spacing <= interval + REGULATOR_UNIT * core_period + RC_START_NS + TX_PERIOD,
              $sformatf("frame %0d of VL %0d on port %0d at offset %0d left %0.0f ns after frame %0d, bag %0.0f ns",
                        i, TRAIN_VL, port, offset, spacing, i - 1, interval));
    end
  endtask

  // Port 9 carries nothing else, so each frame leaves as soon as it is both
  // stored and eligible. Spacing from the previous departure is kept in
  // whole regulator units, which may add up to one unit.
  task automatic check_prompt(frame_item item);
    real ready = item.last_time > item.eligible_ns ? item.last_time : item.eligible_ns;
    if (item.spacing_known && item.spacing_ns + REGULATOR_UNIT * core_period > ready)
      ready = item.spacing_ns + REGULATOR_UNIT * core_period;
    if (!item.delivered)
      return;
    check(item.departure_ns - ready <= RC_START_NS + TX_PERIOD,
          $sformatf("%s left %0.0f ns after it became eligible", item.describe(), item.departure_ns - ready));
  endtask

  task automatic check_interval(frame_item first, frame_item second, real interval);
    real slack = RC_START_NS + TX_PERIOD;
    real spacing = second.departure_ns - first.departure_ns;
    check(first.delivered && second.delivered, $sformatf("VL %0d frame not delivered", first.vl));
    if (!(first.delivered && second.delivered))
      return;
    // First octets never closer than the bag, and at most one unit later
    // than it, because the spacing is kept in whole regulator units
    check(spacing >= interval - 1.0 && spacing <= interval + REGULATOR_UNIT * core_period + slack,
          $sformatf("VL %0d frames %0.0f ns apart for a bag of %0.0f ns", first.vl, spacing, interval));
  endtask
