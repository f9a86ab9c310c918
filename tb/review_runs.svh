// ============================================================================
// review_runs.svh: directed runs for the design review's later cases
// ============================================================================

  // ==========================================================================
  // Blocks freed per block under full-size frames at line rate
  // ==========================================================================

  localparam int LINE_FRAMES      = 41;
  localparam int LINE_FOLLOW      = 550;
  localparam int BURST_TRIGGERS   = 6;
  localparam int BURST_SPACING    = 1240;
  localparam int BURST_FIRST_TICK = 1400;
  localparam int BURST_FOLLOW     = 600;
  localparam int BURST_LAST_TICK  = 20000;

  frame_item line_frames[$];

  // Each frame is sent 5.5 us after the one before has started on the wire.
  // By then that frame has been read down to about 12 of its 24 blocks, so
  // the new one finds its blocks only if read blocks are already free, and it
  // is stored well before the line is idle.
  task automatic feed_line();
    for (int i = 0; i < LINE_FRAMES; i++) begin
      frame_item item = make_frame(CLASS_RC, 0, 1514, rc_vl_base, -1, 0);
      int waited = 0;
      line_frames.push_back(item);
      bulk[0].push_back(item);
      while (!item.wire_started && waited < 4000) begin
        @(edge_done);
        waited++;
      end
      wait_cycles(LINE_FOLLOW);
    end
  endtask

  task automatic run_block_reuse();
    config_record_t records[$];
    frame_item held;
    frame_item triggered[BURST_TRIGGERS];
    int base;
    int queued;
    int idle_long = 0;
    real idle_most = 0.0;

    // One cluster cycle covers the whole run, so the TT list of port 3 is
    // walked once and port 0 never sees a trigger. The cycle's length is not
    // yet known to the partition, so after the burst the RC frame is planned
    // against index 0 of the next cycle counted from now (Interface 8.3),
    // and the first trigger lies far enough into the cycle for it to fit.
    cluster = 100000;
    status_period = 5000;
    enable_ports(3, 3, 0, 0);
    for (int i = 0; i < BURST_TRIGGERS; i++)
      add_entry(WORK, 3, BURST_FIRST_TICK + BURST_SPACING * i, i);
    add_entry(WORK, 3, BURST_LAST_TICK, BURST_TRIGGERS);
    observer[0].keep_log = 1;
    observer[3].keep_log = 1;
    watchdog_ns = 800000.0;

    // Port 0 is enabled ahead of the schedule, whose list for it is empty
    power_on();
    records.push_back(record(0, 16'h0400 + rc_vl_base, 64'h0));
    records.push_back(record(0, 16'h0800, 64'h1));
    write_stream(0, records);
    fork
      feed_line();
    join_none
    configure(1);
    base = model.cycle;

    // A 1514-octet RC frame never fits between the TT frames, so it holds
    // 24 blocks until they are done. Each TT frame after the first is sent
    // 6 us after the trigger before it, and finds its 24 blocks only among
    // those that the TT frame on the wire has already freed.
    queued = urgent[1].size();
    held = make_frame(CLASS_RC, 3, 1514, rc_vl_base, -1, 0);
    urgent[1].push_back(held);
    triggered[0] = make_frame(CLASS_TT, 3, 1514, 0, 0, 0);
    urgent[1].push_back(triggered[0]);
    check(urgent[1].size() == queued + 2, $sformatf("%0d of 2 frames of port 3 queued", urgent[1].size() - queued));
    for (int i = 1; i < BURST_TRIGGERS; i++) begin
      wait_time(base, BURST_FIRST_TICK + BURST_SPACING * (i - 1) + BURST_FOLLOW);
      triggered[i] = make_frame(CLASS_TT, 3, 1514, 0, i, 0);
      queued = urgent[1].size();
      urgent[1].push_back(triggered[i]);
      check(urgent[1].size() == queued + 1, $sformatf("TT frame %0d of the burst on port 3 not queued", i));
    end
    wait_time(base, BURST_FIRST_TICK + BURST_SPACING * (BURST_TRIGGERS - 1) + BURST_FOLLOW);
    urgent[1].push_back(make_frame(CLASS_TT, 3, 64, 0, BURST_TRIGGERS, 0));

    // Until the last frame has left or cannot leave any more
    forever begin
      if ($realtime > watchdog_ns - 60000.0)
        break;
      if (line_frames.size() == LINE_FRAMES) begin
        frame_item item = line_frames[LINE_FRAMES - 1];
        if (item.delivered || item.drop_certain)
          break;
      end
      @(edge_done);
    end
    wait_status(1);

    // Line rate on port 0: every frame admitted, one gap between frames
    foreach (line_frames[i])
      check(line_frames[i].delivered && !line_frames[i].drop_certain,
            $sformatf("line-rate frame %0d of %0d on port 0 not delivered", i, LINE_FRAMES));
    for (int i = 1; i < observer[0].log_start.size(); i++) begin
      real idle = idle_octets(observer[0].log_end[i - 1], observer[0].log_start[i]);
      if (idle > idle_most)
        idle_most = idle;
      if (idle > MIN_GAP_OCTETS + 0.5)
        idle_long++;
    end
    $display("block_reuse: port 0 sent %0d bursts, %0d gaps longer than %0d octets, widest %0.1f octets",
             observer[0].log_start.size(), idle_long, MIN_GAP_OCTETS, idle_most);
    check(observer[0].log_start.size() == LINE_FRAMES,
          $sformatf("port 0 sent %0d bursts for %0d frames", observer[0].log_start.size(), LINE_FRAMES));
    check(idle_long == 0, $sformatf("port 0 idle for %0.1f octets between queued frames", idle_most));
    check(model.status_values[0][COUNT_DROPPED] == 0,
          $sformatf("port 0 dropped counter %0d", model.status_values[0][COUNT_DROPPED]));

    // Back-to-back TT frames beside the RC share on port 3
    foreach (triggered[i])
      check(triggered[i].delivered && !triggered[i].drop_certain,
            $sformatf("TT frame %0d of the burst on port 3 not sent", i));
    check(held.delivered, "RC frame holding blocks on port 3 never left");
    if (held.delivered && triggered[BURST_TRIGGERS - 1].delivered)
      check(held.departure_ns > triggered[BURST_TRIGGERS - 1].departure_ns,
            "RC frame on port 3 left between back-to-back TT frames");
    check(model.status_values[3][COUNT_TT_MISSED] == 0,
          $sformatf("port 3 tt_missed counter %0d", model.status_values[3][COUNT_TT_MISSED]));
    check(model.status_values[3][COUNT_DROPPED] == 0,
          $sformatf("port 3 dropped counter %0d", model.status_values[3][COUNT_DROPPED]));
    print_latency_figures();
    finish_run(1);
  endtask

  // ==========================================================================
  // Mode switch against an RC frame, either side of the cutoff
  // ==========================================================================

  task automatic request_mode_at(int cycle_number, int tick, int mode);
    config_record_t records[$];
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(mode)));
    wait_time(cycle_number, tick - LAND_CYCLES - 5);
    send_management(0, make_management(records));
    wait_cycles(LAND_CYCLES + 10);
  endtask

  task automatic run_switch_cutoff();
    int base;
    int port = 6;
    config_record_t records[$];
    frame_item first_new[2];
    frame_item long_rc[2];

    // Mode 1 ends its list at tick 1400, before the request, so its armed
    // trigger is tick 1200 of the next cycle and leaves room for a long frame
    // across the boundary. Mode 0 fires at tick 100, well inside that frame.
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(port, port, 0, 0);
    add_entry(WORK, port, 1200, 0);
    add_entry(WORK, port, 1400, 4);
    tt_feed[port] = 1;
    observer[port].keep_log = 1;
    watchdog_ns = 450000.0;

    bring_up();
    base = model.cycle;
    add_entry(OTHER, port, 100, 1);
    add_entry(OTHER, port, 1500, 2);
    schedule_records(OTHER, records);
    write_records(records);
    first_new[0] = make_frame(CLASS_TT, port, 64, 0, 1, 0);
    urgent[port / 3].push_back(first_new[0]);
    urgent[port / 3].push_back(make_frame(CLASS_TT, port, 64, 0, 2, 0));

    // Request 30 ticks ahead of the cutoff takes effect at the next boundary
    request_mode_at(base + 1, cluster - MODE_CUTOFF_TICKS - 30, OTHER);
    check(model.switch_pending && model.switch_cycle == ((base + 2) & 8'hFF),
          "request ahead of the cutoff not predicted for the next boundary");
    long_rc[0] = make_frame(CLASS_RC, port, 1514, rc_vl_base + port % 3, -1, 0);
    bulk[port / 3].push_back(long_rc[0]);

    // Mode 1 is rewritten to fire at tick 100 as well, for the way back
    wait_time(base + 2, 300);
    plan_tick[WORK][port].delete();
    plan_slot[WORK][port].delete();
    add_entry(WORK, port, 100, 3);
    add_entry(WORK, port, 1400, 4);
    records.delete();
    schedule_records(WORK, records);
    write_records(records);
    first_new[1] = make_frame(CLASS_TT, port, 64, 0, 3, 0);
    urgent[port / 3].push_back(first_new[1]);

    // Request 30 ticks past the cutoff waits for one boundary
    request_mode_at(base + 3, cluster - MODE_CUTOFF_TICKS + 30, WORK);
    check(model.request_waiting, "request past the cutoff not predicted to wait a cluster cycle");
    wait_time(base + 4, 1520);
    long_rc[1] = make_frame(CLASS_RC, port, 1514, rc_vl_base + port % 3, -1, 0);
    bulk[port / 3].push_back(long_rc[1]);
    wait_time(base + 6, 0);

    // The new mode's first TT frame keeps its latency, and the long RC frame
    // waits for it
    for (int i = 0; i < 2; i++) begin
      string name = $sformatf("first TT frame of the new mode in switch %0d", i + 1);
      check(first_new[i].delivered, $sformatf("%s not sent", name));
      check(long_rc[i].delivered, $sformatf("RC frame of switch %0d not sent", i + 1));
      if (!first_new[i].delivered || !long_rc[i].delivered)
        continue;
      $display("switch_cutoff: switch %0d, RC frame last word at %0.0f ns, first octet at %0.0f ns, TT trigger at %0.0f ns, first octet at %0.0f ns",
               i + 1, long_rc[i].last_time, long_rc[i].departure_ns, first_new[i].trigger_ns, first_new[i].departure_ns);
      check(first_new[i].departure_ns - first_new[i].trigger_ns <= TT_LATENCY_MAX_CYCLES * core_period,
            $sformatf("%s starts %0.1f ns after its trigger", name,
                      first_new[i].departure_ns - first_new[i].trigger_ns));
      check(long_rc[i].departure_ns > first_new[i].departure_ns,
            $sformatf("RC frame of switch %0d started at %0.0f ns, ahead of the %s at %0.0f ns", i + 1,
                      long_rc[i].departure_ns, name, first_new[i].departure_ns));
    end
    check(model.active_mode == WORK, "model did not return to mode 1");
    finish_run(0);
  endtask

  // ==========================================================================
  // Time correction during a long RC frame
  // ==========================================================================

  localparam int GUARD_TRIGGER = 2000;
  localparam int GUARD_LEAD    = 1316;
  localparam int CUT_LEAD      = 900;
  localparam int CHAIN_FIRST   = 200;
  localparam int CHAIN_STEP    = 100;
  localparam int CORRECTION    = 50;

  // Time gained between two TT frames of port 9, from their scheduled ticks
  // and their first octets. Each TT start carries one clk_tx period of
  // jitter, and each trigger edge can lie one tick past its entry when a
  // doubled increment skips it, so the figure is good to 1.8 ticks.
  task automatic check_time_gain(frame_item chain[$]);
    real worst = -1.0e9;
    for (int i = 0; i < chain.size(); i++)
      for (int j = i + 1; j < chain.size(); j++) begin
        real cycles = (chain[j].departure_ns - chain[i].departure_ns) / core_period;
        real gained = real'(chain[j].trigger_entry - chain[i].trigger_entry) - cycles;
        real allowed;
        if (cycles < 0.0) begin
          cycles = -cycles;
          gained = -gained;
        end
        allowed = $ceil(cycles / real'(SLEW_SPACING_CYCLES)) + 1.8;
        if (gained - allowed > worst)
          worst = gained - allowed;
        check(gained <= allowed,
              $sformatf("global time gained %0.1f ticks in %0.0f cycles between TT frames at ticks %0d and %0d",
                        gained, cycles, chain[i].trigger_entry, chain[j].trigger_entry));
      end
    $display("correction_guard: %0d TT frames of port 9 compared, closest pair %0.1f ticks under its limit",
             chain.size(), -worst);
  endtask

  task automatic run_correction_guard();
    int base;
    real tt_trigger_ns;
    frame_item whole;
    frame_item cut;
    frame_item chain[$];
    int tt_whole;
    int tt_cut;
    int tt_chain;
    int whole_burst;
    int first;
    int next;

    // Port 3 holds and port 6 preempts. Each sends a TT frame at tick 1316 or
    // 900 before the guarded trigger, so that its long RC frame is picked
    // exactly at that frame's end. Port 9 fires every 100 ticks to measure
    // the time base from its TT starts.
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(3, 3, 0, 0);
    enable_ports(6, 6, 1, 1);
    enable_ports(9, 9, 0, 0);
    add_entry(WORK, 3, GUARD_TRIGGER - GUARD_LEAD, 0);
    add_entry(WORK, 3, GUARD_TRIGGER, 1);
    add_entry(WORK, 6, GUARD_TRIGGER - CUT_LEAD, 0);
    add_entry(WORK, 6, GUARD_TRIGGER, 1);
    for (int tick = CHAIN_FIRST; tick < cluster; tick += CHAIN_STEP)
      add_entry(WORK, 9, tick, (tick / CHAIN_STEP) % SLOTS);
    tt_feed[3] = 1;
    tt_feed[6] = 1;
    tt_feed[9] = 1;
    observer[3].keep_log = 1;
    observer[6].keep_log = 1;
    observer[9].keep_log = 1;
    watchdog_ns = 450000.0;

    // The partition knows the cycle's length from the second boundary after
    // reset, and only then plans against the entry at the guarded trigger
    bring_up();
    base = model.cycle + 1;
    wait_time(base, 0);

    // The hold port's frame ends 8.6 ticks plus the guard ahead of the TT
    // start, and the preempting port's first fragment is cut against it
    whole = make_frame(CLASS_RC, 3, 1514, rc_vl_base, -1, 0);
    bulk[1].push_back(whole);
    wait_time(base, GUARD_TRIGGER - CUT_LEAD - 400);
    cut = make_frame(CLASS_RC, 6, 1514, rc_vl_base, -1, 0);
    bulk[2].push_back(cut);

    // +50 ticks written once both are on the wire
    while (!(whole.wire_started && cut.wire_started) && model.tick < GUARD_TRIGGER - 600)
      @(edge_done);
    check(whole.wire_started && cut.wire_started, "long RC frames not on the wire before the correction");
    correct_time(CORRECTION);
    wait_time(base, GUARD_TRIGGER);
    tt_trigger_ns = $realtime;

    // The whole correction takes 256 cycles per tick
    while (model.correction != 0 && $realtime < watchdog_ns - 60000.0)
      @(edge_done);
    check(model.correction == 0, "model still slewing the correction");
    wait_time(model.cycle + 1, 100);
    stop_traffic();
    drain(5000.0);

    // Hold port: sent whole ahead of the TT frame, with its gap
    tt_whole = find_tt_burst(3, tt_trigger_ns);
    whole_burst = find_burst(3, whole.id, BURST_EXPRESS, 0);
    check(tt_whole >= 0 && whole_burst >= 0, "TT frame or long RC frame of port 3 not seen");
    if (tt_whole >= 0 && whole_burst >= 0) begin
      check(whole_burst < tt_whole, "long RC frame of port 3 did not fit ahead of the guarded trigger");
      if (whole_burst < tt_whole)
        check(idle_octets(observer[3].log_end[whole_burst], observer[3].log_start[tt_whole]) >= MIN_GAP_OCTETS,
              $sformatf("port 3 TT frame starts %0.1f octets after the RC frame",
                        idle_octets(observer[3].log_end[whole_burst], observer[3].log_start[tt_whole])));
    end

    // Preempting port: first fragment ahead of the TT frame, the rest after it
    tt_cut = find_tt_burst(6, tt_trigger_ns);
    first = find_burst(6, cut.id, BURST_FIRST, 0);
    next = find_burst(6, cut.id, BURST_CONTINUATION, first + 1);
    check(tt_cut >= 0 && first >= 0 && next >= 0, "TT frame or the fragments of port 6 not seen");
    if (tt_cut >= 0 && first >= 0 && next >= 0) begin
      check(first < tt_cut && next > tt_cut, "port 6 fragments do not surround its TT frame");
      check(idle_octets(observer[6].log_end[first], observer[6].log_start[tt_cut]) >= MIN_GAP_OCTETS,
            $sformatf("port 6 TT frame starts %0.1f octets after the first fragment",
                      idle_octets(observer[6].log_end[first], observer[6].log_start[tt_cut])));
    end

    if (tt_whole >= 0 && whole_burst >= 0 && tt_cut >= 0 && first >= 0)
      $display("correction_guard: TT frames start %0.1f octets after the RC frame on port 3 and %0.1f octets after the first fragment on port 6",
               idle_octets(observer[3].log_end[whole_burst], observer[3].log_start[tt_whole]),
               idle_octets(observer[6].log_end[first], observer[6].log_start[tt_cut]));

    // Latency against port 9, whose TT frame has the same trigger edge
    tt_chain = find_tt_burst(9, tt_trigger_ns);
    check(tt_chain >= 0, "port 9 TT frame at the guarded trigger not seen");
    if (tt_chain >= 0 && tt_whole >= 0 && tt_cut >= 0) begin
      real reference = observer[9].log_start[tt_chain];
      check(observer[3].log_start[tt_whole] - reference <= TT_JITTER_MAX_NS &&
            reference - observer[3].log_start[tt_whole] <= TT_JITTER_MAX_NS &&
            observer[6].log_start[tt_cut] - reference <= TT_JITTER_MAX_NS &&
            reference - observer[6].log_start[tt_cut] <= TT_JITTER_MAX_NS,
            $sformatf("TT starts of ports 3, 6 and 9 on one trigger at %0.1f, %0.1f and %0.1f ns",
                      observer[3].log_start[tt_whole], observer[6].log_start[tt_cut], reference));
    end

    foreach (model.by_id[id])
      if (model.by_id[id].port == 9 && model.by_id[id].kind == CLASS_TT && model.by_id[id].delivered &&
          !model.by_id[id].fate_free)
        chain.push_back(model.by_id[id]);
    check(chain.size() > 100, $sformatf("only %0d TT frames of port 9 to measure time", chain.size()));
    check_time_gain(chain);
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // Order and departure spacing of one VL
  // ==========================================================================

  localparam int ORDER_VL  = 50;
  localparam int ORDER_BAG = 8;

  task automatic run_vl_order();
    int base;
    real interval = real'(ORDER_BAG * REGULATOR_UNIT) * core_period;
    frame_item long_frame;
    frame_item short_frame;
    frame_item other_vl;

    // Triggers every 3 us until tick 2200 leave room for short frames only.
    // The bag is 8 units (10.24 us) instead of 1 ms, which keeps the run short.
    cluster = 4000;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(9, 9, 0, 0);
    for (int i = 0; i < SLOTS; i++)
      add_entry(WORK, 9, 100 + 300 * i, i);
    tt_feed[9] = 1;
    plan_vl.push_back(ORDER_VL);
    plan_vl_partition.push_back(3);
    plan_bag.push_back(ORDER_BAG);
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;
    wait_time(base + 1, 150);
    long_frame = make_frame(CLASS_RC, 9, 1514, ORDER_VL, -1, 0);
    short_frame = make_frame(CLASS_RC, 9, 64, ORDER_VL, -1, 0);
    bulk[3].push_back(long_frame);
    bulk[3].push_back(short_frame);

    // A frame of another VL is not held behind them
    wait_time(base + 1, 1300);
    other_vl = make_frame(CLASS_RC, 9, 64, rc_vl_base, -1, 0);
    bulk[3].push_back(other_vl);
    wait_time(base + 2, 300);

    check(long_frame.delivered && short_frame.delivered && other_vl.delivered, "VL order frames not all sent");
    if (long_frame.delivered && short_frame.delivered && other_vl.delivered) begin
      $display("vl_order: long frame at %0.0f ns, short frame of its VL at %0.0f ns, other VL at %0.0f ns",
               long_frame.departure_ns, short_frame.departure_ns, other_vl.departure_ns);
      check(short_frame.departure_ns > long_frame.departure_ns,
            $sformatf("short frame of VL %0d left %0.0f ns ahead of the older long frame", ORDER_VL,
                      long_frame.departure_ns - short_frame.departure_ns));
      check(short_frame.departure_ns - long_frame.departure_ns >= interval - 1.0,
            $sformatf("frames of VL %0d start %0.0f ns apart for a bag of %0.0f ns", ORDER_VL,
                      short_frame.departure_ns - long_frame.departure_ns, interval));
      check(other_vl.departure_ns < long_frame.departure_ns,
            "frame of another VL waited behind the long frame");
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Management frames on every stream, with TT frames behind them
  // ==========================================================================

  localparam int BURST_TT_TICK    = 1500;
  localparam int BURST_LATER      = 2;
  localparam int MANAGEMENT_QUIET = 620;

  // The credit loop takes 7 cycles and the sender's own turn, and the input
  // FIFO covers it, so a stream that keeps flowing never waits longer
  localparam int CREDIT_WAIT_LIMIT = 8;

  task automatic run_management_burst();
    int base;
    config_record_t records[$];
    config_record_t refused;
    frame_item first[4];
    frame_item tt[4];
    frame_item behind_tt[4];
    frame_item behind_rc[4];
    frame_item later[4][BURST_LATER];
    frame_item last[4];
    frame_item enabled[8];
    expected_event executed[$];
    expected_event dropped[4][$];
    int executed_count = 0;
    int dropped_count = 0;
    int longest_wait = 0;

    tt_length_min = 64;
    tt_length_max = 64;
    for (int k = 0; k < 4; k++) begin
      enable_ports(3 * k, 3 * k, 0, 0);
      add_entry(WORK, 3 * k, BURST_TT_TICK, 0);
      add_entry(WORK, 3 * k, BURST_TT_TICK + 500, 1);
    end
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;

    // First frames enable port 3k+1 and hold the full 15 data words
    for (int k = 0; k < 4; k++) begin
      records.delete();
      records.push_back(record(k, 16'h0800 + 1, 64'h1));
      for (int v = 0; v < 4; v++)
        records.push_back(record(k, 16'h0400 + 100 + v, 64'(v)));
      first[k] = make_management(records);
      tt[k] = make_frame(CLASS_TT, 3 * k, 64, 0, 0, 0);
      behind_tt[k] = make_frame(CLASS_TT, 3 * k, 64, 0, 1, 0);
      behind_rc[k] = make_frame(CLASS_RC, 3 * k, 200, rc_vl_base, -1, 0);
      for (int j = 0; j < BURST_LATER; j++) begin
        records.delete();
        refused = record(k, 16'h0300, 64'h0);
        refused.free_outcome = 1;
        records.push_back(refused);
        later[k][j] = make_management(records);
      end
    end

    // Every later frame is either executed, which refuses its record, or
    // dropped. Both outcomes are free, since it follows the one before at
    // once. A TT and an RC frame behind them hold more words than the input
    // FIFO, so a stream held up for a management frame runs out of credit.
    wait_time(base, BURST_TT_TICK - 540);
    for (int j = 0; j < 4 * BURST_LATER; j++)
      executed.push_back(model.expect_event(CODE_WRITE_REFUSED, SOURCE_TOP, REFUSED_UNKNOWN, $realtime,
                                            $realtime + 20000.0));
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < BURST_LATER; j++)
        dropped[k].push_back(model.expect_event(CODE_MGMT_DROPPED, SOURCE_PARTITION + k, 0, $realtime,
                                                $realtime + 5000.0));
    foreach (executed[i])
      executed[i].optional = 1;
    foreach (dropped[k, i])
      dropped[k][i].optional = 1;
    foreach (credit_wait_max[k])
      credit_wait_max[k] = 0;
    for (int k = 0; k < 4; k++) begin
      int queued = urgent[k].size();
      urgent[k].push_back(first[k]);
      urgent[k].push_back(tt[k]);
      foreach (later[k][j])
        urgent[k].push_back(later[k][j]);
      urgent[k].push_back(behind_tt[k]);
      urgent[k].push_back(behind_rc[k]);
      check(urgent[k].size() == queued + 4 + BURST_LATER,
            $sformatf("%0d of %0d frames queued on stream %0d", urgent[k].size() - queued, 4 + BURST_LATER, k));
    end
    for (int k = 0; k < 4; k++)
      wait_taken(behind_rc[k]);
    foreach (credit_wait_max[k]) begin
      if (credit_wait_max[k] > longest_wait)
        longest_wait = credit_wait_max[k];
    end
    foreach (credit_wait_max[k])
      check(credit_wait_max[k] <= CREDIT_WAIT_LIMIT,
            $sformatf("stream %0d waited %0d cycles for credit behind management frames", k, credit_wait_max[k]));

    // Frames 620 cycles after the last tag of their stream must be executed:
    // each enables port 3k+2
    for (int k = 0; k < 4; k++) begin
      records.delete();
      records.push_back(record(k, 16'h0800 + 2, 64'h1));
      last[k] = make_management(records);
    end
    for (int k = 0; k < 4; k++) begin
      while ($realtime < later[k][BURST_LATER - 1].tag_time + real'(MANAGEMENT_QUIET) * core_period)
        @(edge_done);
      urgent[k].push_back(last[k]);
    end
    for (int k = 0; k < 4; k++)
      wait_taken(last[k]);
    wait_cycles(MANAGEMENT_PACE + 400);

    // Ports enabled by the first and the last frames pass RC frames
    for (int k = 0; k < 4; k++)
      for (int i = 1; i <= 2; i++) begin
        enabled[2 * k + i - 1] = make_frame(CLASS_RC, 3 * k + i, 100, rc_vl_base + i, -1, 0);
        bulk[k].push_back(enabled[2 * k + i - 1]);
      end
    wait_cycles(1500);

    foreach (tt[k]) begin
      check(behind_tt[k].delivered, $sformatf("TT frame behind the later management frames on stream %0d not sent", k));
      check(behind_rc[k].delivered, $sformatf("RC frame behind the later management frames on stream %0d not sent", k));
      check(tt[k].delivered, $sformatf("TT frame behind the management frame on stream %0d not sent", k));
      if (tt[k].delivered)
        check(tt[k].departure_ns - tt[k].trigger_ns <= TT_LATENCY_MAX_CYCLES * core_period,
              $sformatf("TT frame of stream %0d starts %0.1f ns after its trigger", k,
                        tt[k].departure_ns - tt[k].trigger_ns));
    end
    foreach (enabled[i])
      check(enabled[i].delivered,
            $sformatf("RC frame on port %0d, enabled by a %s management frame, not sent", enabled[i].port,
                      i % 2 == 0 ? "first" : "last"));
    foreach (executed[i])
      if (executed[i].matched)
        executed_count++;
    foreach (dropped[k, i])
      if (dropped[k][i].matched)
        dropped_count++;
    $display("management_burst: %0d later frames executed, %0d dropped, longest credit wait %0d cycles",
             executed_count, dropped_count, longest_wait);
    check(executed_count + dropped_count == 4 * BURST_LATER,
          $sformatf("%0d later management frames executed and %0d dropped, of %0d", executed_count, dropped_count,
                    4 * BURST_LATER));
    finish_run(0);
  endtask

  // ==========================================================================
  // RC frames queued in the first cluster cycle after reset
  // ==========================================================================

  // Port 1 sends long RC frames from reset on, while the first cluster cycle
  // keeps its reset length. The mode switch is requested only once the
  // feeder's last frame has left port 1. Until a second boundary has passed,
  // the new mode's first trigger counts from now, so no long frame fits while
  // the switch is pending, and a feeder frame queued then would hold its 24
  // blocks until the late frame is dropped at its tag. The late frame
  // arrives 8.8 us before the boundary, where a frame sent at once would
  // still be on the wire at the first trigger of mode 1.
  localparam int FIRST_FEED_END = 4000;
  localparam int FIRST_LATE     = 9120;
  localparam int SECOND_LEAD    = 500;
  localparam int SECOND_LENGTH  = 800;

  frame_item first_late;
  frame_item second_late[PARTITIONS];

  task automatic queue_first_cycle();
    wait_time(0, FIRST_LATE);
    first_late = make_frame(CLASS_RC, 1, 1514, rc_vl_base + 1, -1, 0);
    bulk[0].push_back(first_late);
  endtask

  task automatic run_first_cycle();
    config_record_t records[$];
    int base;
    int early = 0;
    int trigger_burst;
    int late_burst;
    int second_trigger_burst;
    int second_burst;
    bit second_done;
    real boundary_ns;
    real second_trigger_ns;

    tt_length_min = 64;
    tt_length_max = 64;
    rc_length_min = 1514;
    rc_length_max = 1514;
    rc_depth = 1;
    for (int k = 0; k < PARTITIONS; k++) begin
      add_entry(WORK, 3 * k + 1, 100, 0);
      tt_feed[3 * k + 1] = 1;
      observer[3 * k + 1].keep_log = 1;
    end
    watchdog_ns = 250000.0;

    power_on();
    records.push_back(record(0, 16'h0400 + rc_vl_base + 1, 64'h0));
    records.push_back(record(0, 16'h0801, 64'h1));
    write_stream(0, records);
    feed_rc(1, 1);

    // Cluster length, regulator and schedule while the feeder runs
    records.delete();
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(cluster)));
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'(status_period)));
    regulator_records(records);
    schedule_records(WORK, records);
    for (int k = 1; k < PARTITIONS; k++)
      records.push_back(record(k, 16'h0801, 64'h1));
    write_records(records);

    // Feeder drained on port 1
    wait_time(0, FIRST_FEED_END);
    rc_feed[1] = 0;
    while (outstanding(1) > 0 && model.cycle == 0)
      @(edge_done);
    check(outstanding(1) == 0, "feeder frames of port 1 still queued at the first boundary");

    // Mode switch ahead of the late frame
    records.delete();
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(WORK)));
    write_records(records);
    check(model.cycle == 0 && model.tick < FIRST_LATE,
          $sformatf("mode switch requested at tick %0d of cycle %0d, after the late frame", model.tick,
                    model.cycle));
    load_slots(WORK);
    queue_first_cycle();
    wait_time(1, 0);
    boundary_ns = $realtime;
    check(model.active_mode == WORK, "schedule mode not active after the first boundary");
    wait_cycles(2);
    base = model.cycle;

    // The first boundary does not set the cluster length, so the late frame
    // leaves only after the trigger of the second cycle of mode 1. So does a
    // frame of 800 octets queued on local port 1 of every partition 500 ticks
    // before the end of the first cycle, which the length of the cycle before
    // the first boundary would let run into that trigger.
    wait_time(base, cluster - SECOND_LEAD);
    foreach (second_late[k]) begin
      second_late[k] = make_frame(CLASS_RC, 3 * k + 1, SECOND_LENGTH, rc_vl_base + 1, -1, 0);
      bulk[k].push_back(second_late[k]);
    end
    wait_time(base + 1, plan_tick[WORK][1][0]);
    second_trigger_ns = $realtime;
    wait_time(base + 1, 500);
    forever begin
      second_done = 1;
      foreach (second_late[k])
        if (!second_late[k].delivered)
          second_done = 0;
      if (first_late != null && first_late.delivered && second_done)
        break;
      if (model.cycle >= base + 2 && model.tick >= 2000)
        break;
      @(edge_done);
    end

    foreach (observer[1].log_start[i])
      if (observer[1].log_start[i] < boundary_ns)
        early++;
    $display("first_cycle: %0d bursts on port 1 ahead of the first boundary", early);
    check(early > 0, "no RC frame left port 1 in the first cluster cycle");
    check(first_late != null && first_late.delivered, "RC frame queued late in the first cluster cycle not sent");
    trigger_burst = -1;
    foreach (observer[1].log_start[i])
      if (trigger_burst < 0 && observer[1].log_kind[i] == BURST_EXPRESS && observer[1].log_start[i] > boundary_ns &&
          observer[1].log_octets[i] == 64)
        trigger_burst = i;
    late_burst = first_late == null ? -1 : find_burst(1, first_late.id, BURST_EXPRESS, 0);
    check(trigger_burst >= 0 && late_burst > trigger_burst,
          "RC frame queued late in the first cluster cycle did not wait for the first TT frame");
    second_trigger_burst = find_tt_burst(1, second_trigger_ns);
    check(late_burst > second_trigger_burst,
          "RC frame queued late in the first cluster cycle left ahead of the TT frame of the second cycle of mode 1");
    foreach (second_late[k]) begin
      int port = 3 * k + 1;
      second_trigger_burst = find_tt_burst(port, second_trigger_ns);
      second_burst = find_burst(port, second_late[k].id, BURST_EXPRESS, 0);
      $display("first_cycle: port %0d sent the TT frame of the second cycle of mode 1 as burst %0d and the frame queued late in the first as burst %0d",
               port, second_trigger_burst, second_burst);
      check(second_late[k].delivered, $sformatf("RC frame queued late in the first cycle of mode 1 on port %0d not sent", port));
      check(second_trigger_burst >= 0,
            $sformatf("TT frame of the second cycle of mode 1 on port %0d not sent within its latency", port));
      check(second_burst > second_trigger_burst,
            $sformatf("RC frame queued late in the first cycle of mode 1 left port %0d ahead of the next TT frame", port));
    end
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // Frame of a VL admitted while its predecessor's departure is written
  // ==========================================================================

  localparam int RACE_VL       = 60;
  localparam int RACE_BAG      = 1;
  localparam int RACE_PORT     = 1;
  localparam int RACE_FIRST    = 200;
  localparam int RACE_SPACING  = 400;
  localparam int RACE_TRIGGERS = 5;
  localparam int RACE_TRIALS   = 24;
  localparam int RACE_AHEAD    = 80;
  localparam int RACE_START    = -4;

  // Each trigger of port 1 holds back a frame of VL 60 that arrives 80 ticks
  // ahead of it, so that the frame is picked when the TT frame closes. The
  // next frame of the VL arrives one tick later at each trigger, and one of
  // them is admitted while the departure of the one before is still being
  // written, so it reads the older last time and must take the bound that
  // the port keeps. The bag of 1.28 us ends well before the next trigger.
  task automatic run_departure_race();
    int base;
    int spaced = 0;
    real unit = REGULATOR_UNIT * core_period;
    frame_item ahead[RACE_TRIALS];
    frame_item behind[RACE_TRIALS];

    cluster = RACE_SPACING * RACE_TRIGGERS;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(RACE_PORT, RACE_PORT, 0, 0);
    for (int i = 0; i < RACE_TRIGGERS; i++)
      add_entry(WORK, RACE_PORT, RACE_FIRST + RACE_SPACING * i, i);
    tt_feed[RACE_PORT] = 1;
    observer[RACE_PORT].keep_log = 1;
    plan_vl.push_back(RACE_VL);
    plan_vl_partition.push_back(RACE_PORT / 3);
    plan_bag.push_back(RACE_BAG);
    watchdog_ns = 300000.0;

    bring_up();
    base = model.cycle;
    for (int n = 0; n < RACE_TRIALS; n++) begin
      int cycle_number = base + 1 + n / RACE_TRIGGERS;
      int tick = RACE_FIRST + RACE_SPACING * (n % RACE_TRIGGERS);
      wait_time(cycle_number, tick - RACE_AHEAD);
      ahead[n] = make_frame(CLASS_RC, RACE_PORT, 100, RACE_VL, -1, 0);
      bulk[RACE_PORT / 3].push_back(ahead[n]);
      wait_time(cycle_number, tick + RACE_START + n);
      behind[n] = make_frame(CLASS_RC, RACE_PORT, 60, RACE_VL, -1, 0);
      bulk[RACE_PORT / 3].push_back(behind[n]);
    end
    wait_time(model.cycle + 1, RACE_FIRST);

    // Each pair keeps the bag
    for (int n = 0; n < RACE_TRIALS; n++) begin
      check_interval(ahead[n], behind[n], real'(RACE_BAG) * unit);
      if (ahead[n].delivered && behind[n].delivered &&
          behind[n].departure_ns - ahead[n].departure_ns >= real'(RACE_BAG) * unit - 1.0)
        spaced++;
    end
    $display("departure_race: %0d of %0d pairs of VL %0d frames at least the bag apart", spaced, RACE_TRIALS,
             RACE_VL);
    print_latency_figures();
    finish_run(0);
  endtask
