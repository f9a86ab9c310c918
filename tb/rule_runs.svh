// ============================================================================
// rule_runs.svh: directed runs for the review's settled rules
// ============================================================================

  // ==========================================================================
  // Full-size RC frames at line rate, with and without TT frames held
  // ==========================================================================

  localparam int  RATE_FRAMES       = 8;
  localparam int  RATE_HELD_FRAMES  = 4;
  localparam int  RATE_PORT         = 3;
  localparam int  RATE_HELD_PORT    = 0;
  localparam int  RATE_TT_LENGTH    = 350;
  localparam int  RATE_TT_TICK      = 90000;
  localparam int  RATE_TT_SPACING   = 2000;
  localparam int  RATE_TT_HELD      = 3;
  localparam real RATE_WORD_NS      = 32.0;

  // 1514 frame octets, FCS, gap and preamble of a 1 Gb/s source
  localparam real RATE_FRAME_NS     = 1538.0 * 8.0;

  frame_item rate_frames[QUEUE_PORTS][$];

  // A cut-through source at 1 Gb/s: one tag per wire frame time, then one
  // data word every 32 ns, so the next tag follows the last word by about
  // 0.2 us, as the frame before starts on the wire
  task automatic feed_line_rate(int port, int count);
    real start = $realtime;
    for (int i = 0; i < count; i++) begin
      frame_item item = make_frame(CLASS_RC, port, 1514, rc_vl_base + port % 3, -1, 0);
      while ($realtime < start + real'(i) * RATE_FRAME_NS)
        @(edge_done);
      rate_frames[port].push_back(item);
      bulk[port / 3].push_back(item);
    end
  endtask

  task automatic run_line_rate_blocks();
    int ports[2] = '{RATE_PORT, RATE_HELD_PORT};
    int counts[2] = '{RATE_FRAMES, RATE_HELD_FRAMES};
    int lost = 0;
    int held_blocks = 0;
    real tag_gap = 1.0e9;
    real tag_after_start = 1.0e9;
    real finished;

    // One cluster cycle covers the run. The three TT frames of port 0 wait
    // for triggers near its end, and hold 6 blocks each meanwhile.
    cluster = 100000;
    status_period = 5000;
    tt_length_min = RATE_TT_LENGTH;
    tt_length_max = RATE_TT_LENGTH;
    enable_ports(RATE_HELD_PORT, RATE_HELD_PORT, 0, 0);
    enable_ports(RATE_PORT, RATE_PORT, 0, 0);
    for (int i = 0; i < RATE_TT_HELD; i++)
      add_entry(WORK, RATE_HELD_PORT, RATE_TT_TICK + RATE_TT_SPACING * i, i);
    tt_feed[RATE_HELD_PORT] = 1;
    observer[RATE_PORT].keep_log = 1;
    observer[RATE_HELD_PORT].keep_log = 1;
    watchdog_ns = 500000.0;

    // A line-rate frame's drop is known to the model only at its last word
    model.status_delay_ns = 2.0 * RATE_FRAME_NS;

    bring_up();
    for (int s = 0; s < RATE_TT_HELD; s++)
      if (model.slot_item[RATE_HELD_PORT][s] != null)
        held_blocks += model.slot_item[RATE_HELD_PORT][s].blocks;
    check(held_blocks == RATE_TT_HELD * frame_blocks(RATE_TT_LENGTH),
          $sformatf("TT slots of port %0d hold %0d blocks before the RC frames", RATE_HELD_PORT, held_blocks));

    // Both streams paced at line rate at once
    stream_word_ns[RATE_PORT / 3] = RATE_WORD_NS;
    stream_word_ns[RATE_HELD_PORT / 3] = RATE_WORD_NS;
    foreach (credit_wait_max[k])
      credit_wait_max[k] = 0;
    fork
      feed_line_rate(RATE_PORT, RATE_FRAMES);
      feed_line_rate(RATE_HELD_PORT, RATE_HELD_FRAMES);
    join
    finished = $realtime + 3.0 * RATE_FRAME_NS;
    while ($realtime < finished && !(rate_frames[RATE_PORT][RATE_FRAMES - 1].delivered &&
                                    rate_frames[RATE_HELD_PORT][RATE_HELD_FRAMES - 1].delivered))
      @(edge_done);
    wait_status(2);

    // Every frame stored and sent, none counted as dropped
    foreach (ports[n]) begin
      int port = ports[n];
      check(rate_frames[port].size() == counts[n],
            $sformatf("%0d of %0d line-rate frames made for port %0d", rate_frames[port].size(), counts[n], port));
      foreach (rate_frames[port][i]) begin
        frame_item item = rate_frames[port][i];
        if (!item.delivered)
          lost++;
        check(item.delivered, $sformatf("line-rate frame %0d of %0d on port %0d not sent (tag at %0.0f ns)", i,
                                        counts[n], port, item.tag_time));
        if (i > 0) begin
          frame_item previous = rate_frames[port][i - 1];
          if (item.tag_time - previous.last_time < tag_gap)
            tag_gap = item.tag_time - previous.last_time;
          if (previous.delivered && item.tag_time - previous.departure_ns < tag_after_start)
            tag_after_start = item.tag_time - previous.departure_ns;
        end
      end
      check(model.status_values[port][COUNT_DROPPED] == 0,
            $sformatf("port %0d dropped counter %0d after line-rate frames", port,
                      model.status_values[port][COUNT_DROPPED]));
    end
    for (int s = 0; s < RATE_TT_HELD; s++)
      check(model.slot_item[RATE_HELD_PORT][s] != null && !model.slot_item[RATE_HELD_PORT][s].drop_certain,
            $sformatf("TT frame of slot %0d on port %0d no longer held", s, RATE_HELD_PORT));
    check(credit_wait_max[RATE_PORT / 3] <= CREDIT_WAIT_LIMIT && credit_wait_max[RATE_HELD_PORT / 3] <= CREDIT_WAIT_LIMIT,
          $sformatf("line-rate streams waited %0d and %0d cycles for credit", credit_wait_max[RATE_PORT / 3],
                    credit_wait_max[RATE_HELD_PORT / 3]));

    // The case is met only if each tag came shortly after the last word of
    // the frame before, while that frame still held nearly all its blocks
    check(tag_gap > 100.0 && tag_gap < 400.0 && tag_after_start < 2000.0,
          $sformatf("tags came %0.0f ns after the last word and %0.0f ns after the first octet of the frame before",
                    tag_gap, tag_after_start));
    $display("FIGURE line_rate_frames_lost %0d", lost);
    $display("FIGURE line_rate_dropped_port%0d %0d", RATE_PORT, model.status_values[RATE_PORT][COUNT_DROPPED]);
    $display("FIGURE line_rate_dropped_port%0d %0d", RATE_HELD_PORT,
             model.status_values[RATE_HELD_PORT][COUNT_DROPPED]);
    $display("FIGURE line_rate_tt_held_blocks %0d", held_blocks);
    $display("FIGURE line_rate_tag_after_last_word_ns %0d", int'(tag_gap));
    $display("FIGURE line_rate_tag_after_first_octet_ns %0d", int'(tag_after_start));
    stream_word_ns[RATE_PORT / 3] = 0.0;
    stream_word_ns[RATE_HELD_PORT / 3] = 0.0;
    finish_run(1);
  endtask

  // ==========================================================================
  // Cluster length shortened while the partition plans on the old one
  // ==========================================================================

  localparam int CHANGE_HOLD_PORT    = 0;
  localparam int CHANGE_CUT_PORT     = 3;
  localparam int CHANGE_FIRST_TICK   = 100;
  localparam int CHANGE_LAST_TICK    = 3000;
  localparam int CHANGE_LENGTH       = 5000;
  localparam int CHANGE_LANDING      = 2000;
  localparam int CHANGE_STORED       = 4700;
  localparam int CHANGE_SWITCH_HOLD  = 6;
  localparam int CHANGE_SWITCH_CUT   = 9;
  localparam int CHANGE_REQUEST      = 2500;
  localparam int CHANGE_EARLY_LEAD   = 500;
  localparam int CHANGE_EARLY_LENGTH = 112;

  // Express burst of a 64-octet TT frame starting after the trigger
  function automatic int first_tt_after(int port, real trigger_ns);
    foreach (observer[port].log_start[i])
      if (observer[port].log_kind[i] == BURST_EXPRESS && observer[port].log_octets[i] == 64 &&
          observer[port].log_start[i] >= trigger_ns)
        return i;
    return -1;
  endfunction

  // TT start within the latency limit of its trigger edge
  function automatic real check_tt_start(int port, real trigger_ns, string name);
    int tt = first_tt_after(port, trigger_ns);
    real latency;
    check(tt >= 0, $sformatf("%s on port %0d not sent", name, port));
    if (tt < 0)
      return -1.0;
    latency = observer[port].log_start[tt] - trigger_ns;
    check(latency >= TT_LATENCY_MIN_NS && latency <= TT_LATENCY_MAX_CYCLES * core_period,
          $sformatf("%s on port %0d starts %0.1f ns after its trigger edge", name, port, latency));
    return latency;
  endfunction

  // Every part of an RC frame sent ahead of the TT frame ends with its gap
  // before the TT start
  function automatic void check_clear_of_tt(int port, frame_item item, real trigger_ns, string name);
    int tt = first_tt_after(port, trigger_ns);
    check(item.delivered, $sformatf("%s on port %0d not sent", name, port));
    if (tt < 0)
      return;
    foreach (observer[port].log_id[i])
      if (observer[port].log_id[i] == item.id && observer[port].log_start[i] < observer[port].log_start[tt])
        check(idle_octets(observer[port].log_end[i], observer[port].log_start[tt]) >= MIN_GAP_OCTETS,
              $sformatf("%s on port %0d ends %0.1f octets before the TT start", name, port,
                        idle_octets(observer[port].log_end[i], observer[port].log_start[tt])));
  endfunction

  // CLUSTER_LENGTH write landing at tick 2000 of a cycle
  task automatic write_length_at(int cycle_number, int length);
    config_record_t records[$];
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(length)));
    wait_time(cycle_number, CHANGE_LANDING - LAND_CYCLES - 5);
    send_management(0, make_management(records));
    wait_cycles(LAND_CYCLES + 10);
    check(model.next_cluster_length == length && model.cycle == cycle_number,
          $sformatf("cluster length write landed in cycle %0d at tick %0d", model.cycle, model.tick));
  endtask

  // A long RC frame for each port, stored at tick 4700 of the cycle
  task automatic store_late(int cycle_number, int hold_port, int cut_port, output frame_item whole,
                            output frame_item cut);
    whole = make_frame(CLASS_RC, hold_port, 1514, rc_vl_base + hold_port % 3, -1, 0);
    cut = make_frame(CLASS_RC, cut_port, 1514, rc_vl_base + cut_port % 3, -1, 0);
    wait_time(cycle_number, CHANGE_STORED - whole.words.size() - 4);
    bulk[hold_port / 3].push_back(whole);
    bulk[cut_port / 3].push_back(cut);
  endtask

  task automatic check_change_case(int hold_port, int cut_port, frame_item whole, frame_item cut, real trigger_ns,
                                   string name);
    real latency[2];
    $display("length_change: %s, RC frames stored %0.0f and %0.0f ns before the trigger", name,
             trigger_ns - whole.last_time, trigger_ns - cut.last_time);
    latency[0] = check_tt_start(hold_port, trigger_ns, $sformatf("TT frame at tick 100 %s", name));
    latency[1] = check_tt_start(cut_port, trigger_ns, $sformatf("TT frame at tick 100 %s", name));
    check_clear_of_tt(hold_port, whole, trigger_ns, $sformatf("RC frame stored late %s", name));
    check_clear_of_tt(cut_port, cut, trigger_ns, $sformatf("RC frame stored late %s", name));
    $display("FIGURE length_change_tt_latency_port%0d_ns %0d", hold_port, int'($ceil(latency[0])));
    $display("FIGURE length_change_tt_latency_port%0d_ns %0d", cut_port, int'($ceil(latency[1])));
    $display("FIGURE length_change_rc_start_port%0d_ns %0d", hold_port,
             whole.delivered ? int'(whole.departure_ns - trigger_ns) : 0);
    $display("FIGURE length_change_rc_start_port%0d_ns %0d", cut_port,
             cut.delivered ? int'(cut.departure_ns - trigger_ns) : 0);
  endtask

  // A frame stored in the first cycle of mode 1 leaves after the TT frame of
  // the next cycle
  task automatic check_first_length_case(int port, frame_item item, real trigger_ns);
    int tt = first_tt_after(port, trigger_ns);
    int rc = -1;
    foreach (observer[port].log_id[i])
      if (rc < 0 && observer[port].log_id[i] == item.id)
        rc = i;
    check(item.delivered, $sformatf("RC frame stored late in the first cycle of mode 1 on port %0d not sent", port));
    check(tt >= 0 && rc > tt,
          $sformatf("RC frame stored late in the first cycle of mode 1 left port %0d ahead of the TT frame at tick 100 of the next cycle",
                    port));
    if (rc >= 0)
      $display("length_change: RC frame on port %0d stored %0.0f ns before the trigger at tick 100 after the second boundary starts %0.0f ns after it",
               port, trigger_ns - item.last_time, observer[port].log_start[rc] - trigger_ns);
  endtask

  task automatic run_length_change();
    int base;
    frame_item early_whole;
    frame_item early_cut;
    real trigger_ns;
    config_record_t records[$];
    frame_item whole;
    frame_item cut;

    // Ports 0 and 6 hold, ports 3 and 9 preempt. Ports 0 and 3 fire at
    // ticks 100 and 3000 of mode 1. Ports 6 and 9 fire at tick 3000 of mode
    // 1 and at tick 100 of mode 0, which becomes active after a second
    // short cycle.
    cluster = 10000;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(CHANGE_HOLD_PORT, CHANGE_CUT_PORT, 0, 1);
    enable_ports(CHANGE_SWITCH_HOLD, CHANGE_SWITCH_CUT, 0, 1);
    plan_enable[1] = 0;
    plan_enable[2] = 0;
    plan_enable[7] = 0;
    plan_enable[8] = 0;
    foreach (plan_enable[p])
      if (plan_enable[p]) begin
        if (p == CHANGE_HOLD_PORT || p == CHANGE_CUT_PORT)
          add_entry(WORK, p, CHANGE_FIRST_TICK, 0);
        add_entry(WORK, p, CHANGE_LAST_TICK, 1);
        tt_feed[p] = 1;
        observer[p].keep_log = 1;
      end
    watchdog_ns = 800000.0;

    // The boundary after the first cycle of mode 1 sets the learned length
    bring_up();
    base = model.cycle;

    // The first cycle of mode 1 keeps the reset length, so its length flag
    // is low. Its length still counts as unknown until the second boundary
    // after reset, which leaves the trigger at tick 100 of the next cycle 100
    // ticks away. Frames of 112 octets, too short to be cut, stored 500
    // ticks before the boundary would fit through the length, but must wait
    // for that TT frame.
    check(base == 1 && model.cluster_length == cluster,
          $sformatf("first cycle of mode 1 is cycle %0d of %0d ticks", base, model.cluster_length));
    early_whole = make_frame(CLASS_RC, CHANGE_HOLD_PORT, CHANGE_EARLY_LENGTH, rc_vl_base + CHANGE_HOLD_PORT % 3, -1, 0);
    early_cut = make_frame(CLASS_RC, CHANGE_CUT_PORT, CHANGE_EARLY_LENGTH, rc_vl_base + CHANGE_CUT_PORT % 3, -1, 0);
    wait_time(base, cluster - CHANGE_EARLY_LEAD - early_whole.words.size() - 4);
    bulk[CHANGE_HOLD_PORT / 3].push_back(early_whole);
    bulk[CHANGE_CUT_PORT / 3].push_back(early_cut);
    wait_time(base + 1, CHANGE_FIRST_TICK);
    trigger_ns = $realtime;

    // CLUSTER_LENGTH 5000 lands at tick 2000, for the cycle after, whose
    // long RC frames are stored 400 ticks before the next trigger
    write_length_at(base + 1, CHANGE_LENGTH);
    check_first_length_case(CHANGE_HOLD_PORT, early_whole, trigger_ns);
    check_first_length_case(CHANGE_CUT_PORT, early_cut, trigger_ns);
    wait_time(base + 2, 0);
    check(model.cluster_length == CHANGE_LENGTH, "short cluster cycle not predicted");
    store_late(base + 2, CHANGE_HOLD_PORT, CHANGE_CUT_PORT, whole, cut);
    wait_time(base + 3, CHANGE_FIRST_TICK);
    trigger_ns = $realtime;
    wait_time(base + 3, CHANGE_LAST_TICK - 500);
    check_change_case(CHANGE_HOLD_PORT, CHANGE_CUT_PORT, whole, cut, trigger_ns, "after the short cycle");

    // Back to 10000 ticks, and mode 0 written for ports 6 and 9
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(cluster)));
    add_entry(OTHER, CHANGE_SWITCH_HOLD, CHANGE_FIRST_TICK, 2);
    add_entry(OTHER, CHANGE_SWITCH_CUT, CHANGE_FIRST_TICK, 2);
    schedule_records(OTHER, records);
    write_records(records);
    check(model.cycle == base + 3 && model.next_cluster_length == cluster,
          $sformatf("length and schedule writes landed at tick %0d of cycle %0d", model.tick, model.cycle));
    urgent[CHANGE_SWITCH_HOLD / 3].push_back(make_frame(CLASS_TT, CHANGE_SWITCH_HOLD, 64, 0, 2, 0));
    urgent[CHANGE_SWITCH_CUT / 3].push_back(make_frame(CLASS_TT, CHANGE_SWITCH_CUT, 64, 0, 2, 0));

    // A second short cycle, in which a switch to mode 0 is pending. Its
    // first trigger is counted from the boundary.
    write_length_at(base + 4, CHANGE_LENGTH);
    request_mode_at(base + 5, CHANGE_REQUEST, OTHER);
    check(model.switch_pending && model.cluster_length == CHANGE_LENGTH,
          "switch in the second short cycle not predicted");
    store_late(base + 5, CHANGE_SWITCH_HOLD, CHANGE_SWITCH_CUT, whole, cut);
    wait_time(base + 6, CHANGE_FIRST_TICK);
    trigger_ns = $realtime;
    check(model.active_mode == OTHER, "mode 0 not active after the second short cycle");
    wait_time(base + 6, CHANGE_LAST_TICK - 500);
    check_change_case(CHANGE_SWITCH_HOLD, CHANGE_SWITCH_CUT, whole, cut, trigger_ns,
                      "of the pending mode after the short cycle");
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // Port enabled late in a cluster cycle
  // ==========================================================================

  localparam int ENABLE_TICK     = 8000;
  localparam int ENABLE_SECOND   = 9300;
  localparam int ENABLE_OFF_TICK = 1000;
  localparam int ENABLE_RC_TICK  = 50;
  localparam int ENABLE_MID_TICK = 5000;
  localparam int ENABLE_SETTLE   = 300;

  // Ports of the late enables. Ports 0, 1, 3 to 5 and 10 have been
  // disabled since reset. Ports 6 and 9 walked their lists until they were
  // disabled early in the first cycle of mode 1, and port 7 until early in
  // the second, before its trigger at tick 5000. Port 1 is enabled before
  // the partition has learned the cluster length, the others after. Ports
  // 0 and 6 get two long RC frames and port 1 one. Ports 3 to 5 and 9 fire
  // at tick 0, and ports 7 and 10 at tick 5000, which has passed when they
  // are enabled.
  int enable_rc_port[3]   = '{1, 0, 6};
  int enable_rc_cycle[3]  = '{0, 1, 1};
  int enable_idle_port[4] = '{3, 4, 5, 9};
  int enable_mid_port[2]  = '{7, 10};

  // Ports 2, 8 and 11 have been disabled since reset and are enabled at
  // tick 8000 while a switch to mode 0 is pending. Port 8 fires at tick 50
  // of mode 0 and gets two long RC frames, ports 2 and 11 fire at tick 0.
  int enable_switch_port[3] = '{8, 2, 11};
  localparam int ENABLE_REQUEST = 7000;
  frame_item pair[8];

  task automatic enable_late(int cycle_number, int ports[$]);
    config_record_t records[$];
    foreach (ports[i])
      records.push_back(record(ports[i] / 3, 16'h0800 + ports[i] % 3, 64'h1));
    wait_time(cycle_number, ENABLE_TICK - LAND_CYCLES - 12);
    fork
      write_records(records);
    join_none
    foreach (ports[i])
      while (!model.port_enable[ports[i]] && model.cycle == cycle_number)
        @(edge_done);
    foreach (ports[i])
      check(model.port_enable[ports[i]], $sformatf("late enable of port %0d did not land in its cycle", ports[i]));
    $display("late_enable: enables of cycle %0d landed by tick %0d", cycle_number, model.tick);

    // The decoder lands writes to one partition one after another, later
    // than the model's estimate, and a frame whose tag comes before its
    // port's enable is dropped
    wait_cycles(ENABLE_SETTLE);
  endtask

  // Two long RC frames: the first is picked at once, the second at about
  // tick 9700, once the first has freed most of its blocks. Port 1 gets the
  // first alone, which waits for the TT frame and keeps its 24 blocks.
  task automatic queue_late_pair(int cycle_number, int port);
    int n = 2 * (port == 1 ? 0 : port == 0 ? 1 : port == 6 ? 2 : 3);
    pair[n] = make_frame(CLASS_RC, port, 1514, rc_vl_base + port % 3, -1, 0);
    pair[n + 1] = make_frame(CLASS_RC, port, 1514, rc_vl_base + port % 3, -1, 0);
    bulk[port / 3].push_back(pair[n]);
    if (port == 1)
      return;
    wait_time(cycle_number, ENABLE_SECOND);
    bulk[port / 3].push_back(pair[n + 1]);
  endtask

  task automatic run_late_enable();
    int base;
    int queue[$];
    real trigger_ns[4];
    real enabled_ns;
    real switch_ns;
    real latency;
    real latency_most = 0.0;
    config_record_t records[$];

    cluster = 10000;
    tt_length_min = 64;
    tt_length_max = 64;
    foreach (enable_rc_port[n]) begin
      add_entry(WORK, enable_rc_port[n], ENABLE_RC_TICK, 0);
      observer[enable_rc_port[n]].keep_log = 1;
    end
    foreach (enable_idle_port[n]) begin
      add_entry(WORK, enable_idle_port[n], 0, 0);
      observer[enable_idle_port[n]].keep_log = 1;
    end
    foreach (enable_mid_port[n]) begin
      add_entry(WORK, enable_mid_port[n], ENABLE_MID_TICK, 0);
      observer[enable_mid_port[n]].keep_log = 1;
    end
    foreach (plan_enable[p])
      if (p == 6 || p == 7 || p == 9) begin
        plan_enable[p] = 1;
        tt_feed[p] = 1;
      end
    watchdog_ns = 1300000.0;

    bring_up();
    base = model.cycle;

    // Ports 6 and 9 disabled after their first triggers
    records.push_back(record(6 / 3, 16'h0800 + 6 % 3, 64'h0));
    records.push_back(record(9 / 3, 16'h0800 + 9 % 3, 64'h0));
    wait_time(base, ENABLE_OFF_TICK);
    write_records(records);
    check(!model.port_enable[6] && !model.port_enable[9], "ports 6 and 9 not disabled");

    // Port 1 enabled at tick 8000 of the first cycle of mode 1
    queue = '{1};
    enable_late(base, queue);
    urgent[0].push_back(make_frame(CLASS_TT, 1, 64, 0, 0, 0));
    queue_late_pair(base, 1);

    // Port 7 disabled before its trigger in the second cycle
    records.delete();
    records.push_back(record(7 / 3, 16'h0800 + 7 % 3, 64'h0));
    wait_time(base + 1, ENABLE_OFF_TICK);
    write_records(records);
    check(!model.port_enable[7], "port 7 not disabled");

    // The others at tick 8000 of the second
    queue = '{0, 3, 4, 5, 6, 7, 9, 10};
    enable_late(base + 1, queue);
    enabled_ns = $realtime;
    urgent[0].push_back(make_frame(CLASS_TT, 0, 64, 0, 0, 0));
    for (int p = 3; p <= 5; p++)
      urgent[1].push_back(make_frame(CLASS_TT, p, 64, 0, 0, 0));
    urgent[3].push_back(make_frame(CLASS_TT, 10, 64, 0, 0, 0));
    fork
      queue_late_pair(base + 1, 0);
      queue_late_pair(base + 1, 6);
    join
    wait_time(base + 2, 0);
    trigger_ns[2] = $realtime;
    wait_time(base + 2, ENABLE_RC_TICK);
    trigger_ns[1] = $realtime;
    wait_time(base + 2, ENABLE_MID_TICK);
    trigger_ns[3] = $realtime;
    wait_time(base + 2, ENABLE_MID_TICK + 500);

    // Mode 0 written and requested, then the last enables while it is
    // pending
    records.delete();
    add_entry(OTHER, enable_switch_port[0], ENABLE_RC_TICK, 0);
    add_entry(OTHER, enable_switch_port[1], 0, 0);
    add_entry(OTHER, enable_switch_port[2], 0, 0);
    foreach (enable_switch_port[n])
      observer[enable_switch_port[n]].keep_log = 1;
    schedule_records(OTHER, records);
    write_records(records);
    request_mode_at(base + 2, ENABLE_REQUEST, OTHER);
    check(model.switch_pending, "switch to mode 0 not pending before the last enables");
    queue = '{8, 2, 11};
    enable_late(base + 2, queue);
    foreach (enable_switch_port[n])
      urgent[enable_switch_port[n] / 3].push_back(make_frame(CLASS_TT, enable_switch_port[n], 64, 0, 0, 0));
    queue_late_pair(base + 2, enable_switch_port[0]);
    wait_time(base + 3, ENABLE_RC_TICK);
    switch_ns = $realtime - real'(ENABLE_RC_TICK) * core_period;
    check(model.active_mode == OTHER, "mode 0 not active after the late enables");
    wait_time(base + 3, 3000);

    // No correction is applied, so the trigger of port 1 lies one cluster
    // cycle earlier
    trigger_ns[0] = trigger_ns[1] - real'(cluster) * core_period;

    foreach (enable_rc_port[n]) begin
      int port = enable_rc_port[n];
      real trigger = trigger_ns[enable_rc_cycle[n]];
      int tt;
      latency = check_tt_start(port, trigger, "TT frame at tick 50 after a late enable");
      $display("FIGURE late_enable_tt_latency_port%0d_ns %0d", port, int'($ceil(latency)));
      if (latency < 0.0 || latency > latency_most)
        latency_most = latency < 0.0 ? 1.0e6 : latency;
      check_clear_of_tt(port, pair[2 * n], trigger, "first RC frame after a late enable");
      if (port != 1)
        check_clear_of_tt(port, pair[2 * n + 1], trigger, "second RC frame after a late enable");
      tt = first_tt_after(port, trigger);
      if (tt >= 0 && pair[2 * n + 1].delivered)
        check(pair[2 * n + 1].departure_ns > observer[port].log_start[tt],
              $sformatf("second RC frame after a late enable left port %0d ahead of the TT frame", port));

      // Once the partition knows the cluster length, the first frame fits
      // ahead of the trigger of tick 50
      if (enable_rc_cycle[n] == 1 && tt >= 0 && pair[2 * n].delivered)
        check(pair[2 * n].departure_ns < observer[port].log_start[tt],
              $sformatf("first RC frame after a late enable on port %0d did not leave ahead of the TT frame, where it fits",
                        port));
      $display("late_enable: port %0d RC frames stored %0.0f and %0.0f ns before the trigger, first octets %0.0f and %0.0f ns after it",
               port, trigger - pair[2 * n].last_time, port == 1 ? 0.0 : trigger - pair[2 * n + 1].last_time,
               pair[2 * n].delivered ? pair[2 * n].departure_ns - trigger : 0.0,
               port != 1 && pair[2 * n + 1].delivered ? pair[2 * n + 1].departure_ns - trigger : 0.0);
    end
    $display("FIGURE late_enable_tick50_latency_max_ns %0d", int'($ceil(latency_most)));
    latency_most = 0.0;
    foreach (enable_idle_port[n]) begin
      latency = check_tt_start(enable_idle_port[n], trigger_ns[2], "TT frame at tick 0 after a late enable");
      $display("late_enable: port %0d TT frame of tick 0 starts %0.1f ns after its trigger edge", enable_idle_port[n],
               latency);
      if (latency < 0.0 || latency > latency_most)
        latency_most = latency < 0.0 ? 1.0e6 : latency;
    end
    $display("FIGURE late_enable_tick0_latency_max_ns %0d", int'($ceil(latency_most)));

    // No trigger between the enable and the next cycle's tick 5000
    latency_most = 0.0;
    foreach (enable_mid_port[n]) begin
      int port = enable_mid_port[n];
      latency = check_tt_start(port, trigger_ns[3], "TT frame at tick 5000 after a late enable");
      check(first_tt_after(port, enabled_ns) == first_tt_after(port, trigger_ns[3]),
            $sformatf("port %0d sent a TT frame between its late enable and its next trigger", port));
      $display("late_enable: port %0d TT frame of tick 5000 starts %0.1f ns after its trigger edge", port, latency);
      if (latency < 0.0 || latency > latency_most)
        latency_most = latency < 0.0 ? 1.0e6 : latency;
    end
    $display("FIGURE late_enable_tick5000_latency_max_ns %0d", int'($ceil(latency_most)));

    // First triggers of the pending mode
    latency_most = 0.0;
    foreach (enable_switch_port[n]) begin
      int port = enable_switch_port[n];
      real trigger = switch_ns + (n == 0 ? real'(ENABLE_RC_TICK) * core_period : 0.0);
      latency = check_tt_start(port, trigger, "TT frame of the new mode after a late enable in a pending switch");
      $display("late_enable: port %0d TT frame of the new mode starts %0.1f ns after its trigger edge", port, latency);
      if (latency < 0.0 || latency > latency_most)
        latency_most = latency < 0.0 ? 1.0e6 : latency;
    end
    check_clear_of_tt(enable_switch_port[0], pair[6], switch_ns + real'(ENABLE_RC_TICK) * core_period,
                      "first RC frame after a late enable in a pending switch");
    check_clear_of_tt(enable_switch_port[0], pair[7], switch_ns + real'(ENABLE_RC_TICK) * core_period,
                      "second RC frame after a late enable in a pending switch");
    $display("late_enable: port %0d RC frames first octets %0.0f and %0.0f ns after the trigger", enable_switch_port[0],
             pair[6].delivered ? pair[6].departure_ns - switch_ns - real'(ENABLE_RC_TICK) * core_period : 0.0,
             pair[7].delivered ? pair[7].departure_ns - switch_ns - real'(ENABLE_RC_TICK) * core_period : 0.0);
    $display("FIGURE late_enable_new_mode_latency_max_ns %0d", int'($ceil(latency_most)));

    run_enable_edges(base + 3);
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // Enables at the edges of a cluster cycle
  // ==========================================================================

  localparam int EDGE_QUEUED_PORT   = 3;
  localparam int EDGE_QUEUED_STORE  = 4400;
  localparam int EDGE_QUEUED_OFF    = 4500;
  localparam int EDGE_QUEUED_ON     = 9500;
  localparam int EDGE_QUEUED_LATER  = 5000;
  localparam int EDGE_SWITCH_AHEAD  = -1;
  localparam int EDGE_REQUEST       = 7000;
  localparam int EDGE_SWEEP_SLOT    = 5;
  localparam int EDGE_SWEEP_OFF     = 300;

  // The first enable of a management frame lands ENABLE_LAND_LAG cycles
  // after the bench's estimate and the others follow on consecutive cycles
  // when they go to different partitions, as measured at the partitions,
  // so the sends are moved ahead by the lag. The eight landings of the
  // sweep lie 8 cycles to 1 cycle before a boundary. The three enables
  // around the boundary of the switch land 1 to 3 cycles after it, where
  // the partitions see the switch.
  int edge_switch_port[3]   = '{2, 8, 11};
  int edge_switch_tick[3]   = '{0, 2000, 4000};
  int edge_sweep_port[8]    = '{0, 6, 9, 1, 7, 10, 4, 5};
  int edge_sweep_group[8]   = '{0, 0, 0, 1, 1, 1, 2, 3};
  int edge_group_first[4]   = '{8, 5, 2, 1};
  int edge_land_cycle[8];
  int edge_land_tick[8];
  int edge_switch_cycle[3];
  int edge_switch_land[3];

  // Enables landing on consecutive cycles from the given number of cycles
  // before the boundary of the cycle, with the estimated landings returned
  task automatic land_enables(int cycle_number, int ports[$], int first_ahead, output int land_cycle[$],
                              output int land_tick[$]);
    config_record_t records[$];
    foreach (ports[i])
      records.push_back(record(ports[i] / 3, 16'h0800 + ports[i] % 3, 64'h1));
    wait_time(cycle_number, cluster - first_ahead - ENABLE_LAND_LAG - LAND_CYCLES - 3 * records.size() - 2);
    fork
      send_management(0, make_management(records));
    join_none
    while (!model.port_enable[ports[0]])
      @(edge_done);
    land_cycle.delete();
    land_tick.delete();
    foreach (ports[i]) begin
      int tick = model.tick + ENABLE_LAND_LAG + i;
      land_cycle.push_back(tick >= cluster ? model.cycle + 1 : model.cycle);
      land_tick.push_back(tick >= cluster ? tick - cluster : tick);
    end
    foreach (ports[i])
      while (!model.port_enable[ports[i]])
        @(edge_done);
  endtask

  task automatic land_sweep_group(int cycle_number, int group);
    int ports[$];
    int land_cycle[$];
    int land_tick[$];
    int first = -1;
    foreach (edge_sweep_port[n])
      if (edge_sweep_group[n] == group) begin
        ports.push_back(edge_sweep_port[n]);
        if (first < 0)
          first = n;
      end
    land_enables(cycle_number, ports, edge_group_first[group], land_cycle, land_tick);
    foreach (ports[i]) begin
      edge_land_cycle[first + i] = land_cycle[i];
      edge_land_tick[first + i] = land_tick[i];
    end
  endtask

  // Ports disabled once their first triggers have passed, so that their
  // empty slots do not fill the event queue
  task automatic disable_ports(int ports[$]);
    config_record_t records[$];
    foreach (ports[i])
      records.push_back(record(ports[i] / 3, 16'h0800 + ports[i] % 3, 64'h0));
    write_records(records);
  endtask

  task automatic disable_sweep_group(int group);
    int ports[$];
    foreach (edge_sweep_port[n])
      if (edge_sweep_group[n] == group)
        ports.push_back(edge_sweep_port[n]);
    disable_ports(ports);
  endtask

  task automatic land_enable_at(int cycle_number, int tick, int port, bit [63:0] data);
    config_record_t records[$];
    records.push_back(record(port / 3, 16'h0800 + port % 3, data));
    wait_time(cycle_number, tick - ENABLE_LAND_LAG - LAND_CYCLES - 5);
    send_management(0, make_management(records));
    while (model.port_enable[port] != data[0])
      @(edge_done);
  endtask

  // Cycles from an enable's landing to the end of the given cycle
  function automatic int cycles_ahead(int land_cycle, int land_tick, int cycle_number);
    if (land_cycle != cycle_number)
      return -land_tick;
    return cluster - land_tick;
  endfunction

  task automatic run_enable_edges(int first_cycle);
    config_record_t records[$];
    frame_item queued;
    real boundary_ns[8];
    real latency;
    real latency_most = 0.0;
    int late_points = 0;
    int later_starts = 0;
    int switch_ports[$];
    int land_cycle[$];
    int land_tick[$];

    // Mode 1 rewritten for the three cases. Port 3 walks two entries and
    // later keeps an RC frame queued while it is disabled. Ports 2, 8 and 11
    // are enabled at the switch to mode 1 and eight ports near later
    // boundaries, all from TT frames stored before their disable.
    for (int p = 0; p < PORTS; p++) begin
      plan_tick[WORK][p].delete();
      plan_slot[WORK][p].delete();
    end
    add_entry(WORK, EDGE_QUEUED_PORT, ENABLE_RC_TICK, 0);
    add_entry(WORK, EDGE_QUEUED_PORT, EDGE_QUEUED_LATER, 1);
    foreach (edge_switch_port[n]) begin
      foreach (edge_switch_tick[i])
        add_entry(WORK, edge_switch_port[n], edge_switch_tick[i], i + 1);
      tt_feed[edge_switch_port[n]] = 0;
      observer[edge_switch_port[n]].keep_log = 1;
      switch_ports.push_back(edge_switch_port[n]);
    end
    foreach (edge_sweep_port[n]) begin
      add_entry(WORK, edge_sweep_port[n], 0, EDGE_SWEEP_SLOT);
      tt_feed[edge_sweep_port[n]] = 0;
      observer[edge_sweep_port[n]].keep_log = 1;
    end
    observer[EDGE_QUEUED_PORT].keep_log = 1;
    schedule_records(WORK, records);
    write_records(records);
    foreach (edge_switch_port[n])
      for (int i = 0; i < 3; i++)
        urgent[edge_switch_port[n] / 3].push_back(make_frame(CLASS_TT, edge_switch_port[n], 64, 0, i + 1, 0));
    foreach (edge_sweep_port[n])
      urgent[edge_sweep_port[n] / 3].push_back(make_frame(CLASS_TT, edge_sweep_port[n], 64, 0, EDGE_SWEEP_SLOT, 0));
    wait_cycles(ENABLE_SETTLE);
    records.delete();
    foreach (edge_sweep_port[n])
      records.push_back(record(edge_sweep_port[n] / 3, 16'h0800 + edge_sweep_port[n] % 3, 64'h0));
    foreach (edge_switch_port[n])
      records.push_back(record(edge_switch_port[n] / 3, 16'h0800 + edge_switch_port[n] % 3, 64'h0));
    write_records(records);
    for (int p = 0; p < PORTS; p++)
      check(model.port_enable[p] == (p == EDGE_QUEUED_PORT),
            $sformatf("port %0d %s before the edge cases", p, model.port_enable[p] ? "enabled" : "disabled"));
    request_mode_at(first_cycle, EDGE_REQUEST, WORK);
    check(model.switch_pending, "switch to mode 1 not pending before the edge cases");

    // Ports 2, 8 and 11 enabled just after the boundary of the switch
    land_enables(first_cycle, switch_ports, EDGE_SWITCH_AHEAD, land_cycle, land_tick);
    foreach (switch_ports[n]) begin
      edge_switch_cycle[n] = land_cycle[n];
      edge_switch_land[n] = land_tick[n];
    end
    wait_time(first_cycle + 1, 0);
    boundary_ns[1] = $realtime - real'(model.tick) * core_period;

    // A long RC frame kept queued on port 3 across its disable, and the
    // enable at tick 9500 of the same cycle
    queued = make_frame(CLASS_RC, EDGE_QUEUED_PORT, 1514, rc_vl_base + EDGE_QUEUED_PORT % 3, -1, 0);
    wait_time(first_cycle + 1, EDGE_QUEUED_STORE - queued.words.size() - 4);
    bulk[EDGE_QUEUED_PORT / 3].push_back(queued);
    land_enable_at(first_cycle + 1, EDGE_QUEUED_OFF, EDGE_QUEUED_PORT, 64'h0);
    wait_time(first_cycle + 1, EDGE_QUEUED_LATER + 300);
    check(queued.accepted && !queued.wire_started,
          $sformatf("RC frame of port %0d not held queued across its disable", EDGE_QUEUED_PORT));
    land_enable_at(first_cycle + 1, EDGE_QUEUED_ON, EDGE_QUEUED_PORT, 64'h1);
    $display("late_enable: port %0d enabled again at tick %0d with its RC frame queued", EDGE_QUEUED_PORT, model.tick);
    wait_cycles(50);
    urgent[EDGE_QUEUED_PORT / 3].push_back(make_frame(CLASS_TT, EDGE_QUEUED_PORT, 64, 0, 0, 0));

    // Enables swept over the last 10 cycles of four cluster cycles
    for (int group = 0; group < 4; group++) begin
      land_sweep_group(first_cycle + 1 + group, group);
      wait_time(first_cycle + 2 + group, 0);
      boundary_ns[2 + group] = $realtime;
      wait_time(first_cycle + 2 + group, EDGE_SWEEP_OFF);
      if (group > 0)
        disable_sweep_group(group - 1);
      if (group == 0) begin
        wait_time(first_cycle + 2, edge_switch_tick[2] + EDGE_SWEEP_OFF);
        disable_ports(switch_ports);
      end
    end
    wait_time(first_cycle + 6, 0);
    boundary_ns[6] = $realtime;
    wait_time(first_cycle + 6, 300);

    // Queued RC frame planned against the first trigger
    latency = check_tt_start(EDGE_QUEUED_PORT, boundary_ns[2] + real'(ENABLE_RC_TICK) * core_period,
                             "TT frame at tick 50 after an enable with an RC frame queued");
    check_clear_of_tt(EDGE_QUEUED_PORT, queued, boundary_ns[2] + real'(ENABLE_RC_TICK) * core_period,
                      "RC frame queued across a disable");
    $display("FIGURE late_enable_queued_tt_latency_ns %0d", int'($ceil(latency)));
    $display("FIGURE late_enable_queued_rc_start_ns %0d",
             queued.delivered ? int'(queued.departure_ns - boundary_ns[2] - real'(ENABLE_RC_TICK) * core_period) : 0);

    // Enables at the switch. A port walks the new mode's list from the
    // switch while it is pending, or from the next boundary when it lands in
    // the first cycle of the new mode, and fires each entry once.
    foreach (edge_switch_port[n]) begin
      int port = edge_switch_port[n];
      int ahead = cycles_ahead(edge_switch_cycle[n], edge_switch_land[n], first_cycle);
      int fired[2] = '{0, 0};
      int walked;
      foreach (observer[port].log_start[j]) begin
        real start = observer[port].log_start[j];
        if (observer[port].log_kind[j] != BURST_EXPRESS || observer[port].log_octets[j] != 64)
          continue;
        for (int c = 0; c < 2; c++)
          if (start >= boundary_ns[1 + c] && start < boundary_ns[2 + c])
            fired[c]++;
      end
      check((fired[0] == 3 && fired[1] == 0) || (fired[0] == 0 && fired[1] == 3),
            $sformatf("port %0d enabled %0d cycles before the switch fired %0d entries in the first cycle of the new mode and %0d in the next",
                      port, ahead, fired[0], fired[1]));
      walked = fired[0] == 3 ? 1 : 2;
      foreach (edge_switch_tick[i]) begin
        latency = check_tt_start(port, boundary_ns[walked] + real'(edge_switch_tick[i]) * core_period,
                                 $sformatf("TT frame of entry %0d after an enable at the switch", i));
        if (latency > latency_most)
          latency_most = latency;
      end
      $display("FIGURE late_enable_switch_port%0d_ahead_cycles %0d", port, ahead);
      $display("FIGURE late_enable_switch_port%0d_fired_first_cycle %0d", port, fired[0]);
      $display("FIGURE late_enable_switch_port%0d_fired_next_cycle %0d", port, fired[1]);
    end
    $display("FIGURE late_enable_switch_latency_max_ns %0d", int'($ceil(latency_most)));
    latency_most = 0.0;

    // Enable sweep. An enable at least 7 cycles ahead starts its port at
    // the boundary, a later one there or a cycle later, and no trigger is
    // late.
    foreach (edge_sweep_port[n]) begin
      int port = edge_sweep_port[n];
      int cycle_number = first_cycle + 1 + edge_sweep_group[n];
      int ahead = cycles_ahead(edge_land_cycle[n], edge_land_tick[n], cycle_number);
      int tt = first_tt_after(port, boundary_ns[1 + edge_sweep_group[n]]);
      real on_time = boundary_ns[2 + edge_sweep_group[n]];
      real start;
      bit later;
      check(tt >= 0, $sformatf("TT frame of port %0d not sent after its enable %0d cycles before a boundary", port, ahead));
      if (tt < 0)
        continue;
      start = observer[port].log_start[tt];
      later = start > on_time + real'(cluster) * core_period - 1000.0;
      latency = start - (later ? on_time + real'(cluster) * core_period : on_time);
      check(latency >= TT_LATENCY_MIN_NS && latency <= TT_LATENCY_MAX_CYCLES * core_period,
            $sformatf("TT frame of tick 0 on port %0d starts %0.1f ns after its trigger edge, enable %0d cycles before the boundary",
                      port, latency, ahead));
      check(!later || ahead < ENABLE_ARM_CYCLES,
            $sformatf("port %0d enabled %0d cycles before a boundary started a cycle later", port, ahead));
      if (ahead < ENABLE_ARM_CYCLES)
        late_points++;
      if (later)
        later_starts++;
      if (latency > latency_most)
        latency_most = latency;
      $display("FIGURE late_enable_sweep_port%0d_ahead_cycles %0d", port, ahead);
      $display("FIGURE late_enable_sweep_port%0d_latency_ns %0d", port, int'($ceil(latency)));
      $display("late_enable: port %0d enabled %0d cycles before the boundary, TT frame %0.1f ns after tick 0 of the %s cycle",
               port, ahead, latency, later ? "second" : "next");
    end
    check(late_points >= 5, $sformatf("only %0d enables landed within 7 cycles of a boundary", late_points));
    $display("FIGURE late_enable_sweep_latency_max_ns %0d", int'($ceil(latency_most)));
    $display("FIGURE late_enable_sweep_later_starts %0d", later_starts);
  endtask

  // ==========================================================================
  // Scrub of an entry whose VL has a frame queued
  // ==========================================================================

  localparam int  SCRUB_VL          = 9;
  localparam int  SCRUB_BAG         = 40;
  localparam int  SCRUB_PORT        = 0;
  localparam int  SCRUB_CLUSTER     = 500000;
  localparam int  SCRUB_HOLD_FIRST  = 405000;
  localparam int  SCRUB_HOLD_STEP   = 1000;
  localparam int  SCRUB_HOLD_COUNT  = 53;
  localparam real SCRUB_BOUND_NS    = 131072.0 * 32.0;
  localparam real SCRUB_ROUND_NS    = 327680.0;
  localparam real SCRUB_AHEAD_NS    = 80000.0;
  localparam real SCRUB_BEHIND_NS   = 10000.0;

  // Triggers every 10 us hold a 1514-octet frame on a hold port, because it
  // never fits between two of them. The hold spans a whole scrub round
  // after the VL's last time has passed the scrub bound, so the scrub visits
  // the entry while the frame waits, whatever the scrub's phase.
  task automatic run_scrub_spacing();
    int base;
    real first_ns;
    real hold_end_ns;
    real interval = real'(SCRUB_BAG * REGULATOR_UNIT) * core_period;
    frame_item earlier;
    frame_item ahead;
    frame_item behind;

    cluster = SCRUB_CLUSTER;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(SCRUB_PORT, SCRUB_PORT, 0, 0);
    for (int i = 0; i < SCRUB_HOLD_COUNT; i++)
      add_entry(WORK, SCRUB_PORT, SCRUB_HOLD_FIRST + SCRUB_HOLD_STEP * i, i % SLOTS);
    plan_vl.push_back(SCRUB_VL);
    plan_vl_partition.push_back(SCRUB_PORT / 3);
    plan_bag.push_back(SCRUB_BAG);
    observer[SCRUB_PORT].keep_log = 1;
    watchdog_ns = 5200000.0;

    bring_up();
    base = model.cycle;
    for (int s = 0; s < SLOTS; s++)
      urgent[SCRUB_PORT / 3].push_back(make_frame(CLASS_TT, SCRUB_PORT, 64, 0, s, 0));
    tt_feed[SCRUB_PORT] = 1;

    // Last frame of the VL before the long silence
    earlier = make_frame(CLASS_RC, SCRUB_PORT, 64, SCRUB_VL, -1, 0);
    bulk[SCRUB_PORT / 3].push_back(earlier);
    wait_delivered(earlier, 2000);
    check(earlier.delivered, $sformatf("first frame of VL %0d not sent", SCRUB_VL));
    first_ns = earlier.departure_ns;
    hold_end_ns = model.regulator_origin_ns + real'(DEFAULT_CLUSTER) * core_period +
                  real'(SCRUB_HOLD_FIRST + SCRUB_HOLD_STEP * (SCRUB_HOLD_COUNT - 1)) * core_period;

    // Frame A is stored before the last time passes the bound, frame B a
    // scrub round after it, while A still waits
    ahead = make_frame(CLASS_RC, SCRUB_PORT, 1514, SCRUB_VL, -1, 0);
    behind = make_frame(CLASS_RC, SCRUB_PORT, 64, SCRUB_VL, -1, 0);
    while ($realtime < first_ns + SCRUB_BOUND_NS - SCRUB_AHEAD_NS - real'(ahead.words.size()) * core_period)
      @(edge_done);
    check(model.cycle == base && model.tick > SCRUB_HOLD_FIRST + SCRUB_HOLD_STEP,
          $sformatf("frame A of VL %0d sent at tick %0d of cycle %0d, outside the hold", SCRUB_VL, model.tick,
                    model.cycle));
    bulk[SCRUB_PORT / 3].push_back(ahead);
    while ($realtime < first_ns + SCRUB_BOUND_NS + SCRUB_ROUND_NS + SCRUB_BEHIND_NS)
      @(edge_done);
    bulk[SCRUB_PORT / 3].push_back(behind);
    wait_taken(behind);
    check(!ahead.wire_started && behind.last_time < hold_end_ns - 2000.0,
          $sformatf("frame B of VL %0d stored at %0.0f ns, after frame A left or the hold ended at %0.0f ns", SCRUB_VL,
                    behind.last_time, hold_end_ns));

    // Frame B may leave no earlier than a bag after A
    while (!behind.delivered && $realtime < hold_end_ns + interval + 40000.0)
      @(edge_done);
    $display("scrub_spacing: VL %0d first octets at %0.0f, %0.0f and %0.0f ns, A stored %0.0f ns and B %0.0f ns after the first",
             SCRUB_VL, earlier.departure_ns, ahead.departure_ns, behind.departure_ns, ahead.last_time - first_ns,
             behind.last_time - first_ns);
    check_spacing(earlier, ahead, interval);
    check_spacing(ahead, behind, interval);
    $display("FIGURE scrub_spacing_ns %0d", behind.delivered && ahead.delivered ?
             int'(behind.departure_ns - ahead.departure_ns) : -1);
    $display("FIGURE scrub_bag_ns %0d", int'(interval));
    $display("FIGURE scrub_age_at_a_us %0d", int'((ahead.last_time - first_ns) / 1000.0));
    $display("FIGURE scrub_age_at_b_us %0d", int'((behind.last_time - first_ns) / 1000.0));
    $display("FIGURE scrub_sim_time_us %0d", int'($realtime / 1000.0));
    tt_feed[SCRUB_PORT] = 0;
    finish_run(0);
  endtask

  // First octets of consecutive frames of a VL at least a bag apart
  function automatic void check_spacing(frame_item first, frame_item second, real interval);
    check(first.delivered && second.delivered, $sformatf("frame of VL %0d not sent", first.vl));
    if (first.delivered && second.delivered)
      check(second.departure_ns - first.departure_ns >= interval - 1.0,
            $sformatf("frames of VL %0d start %0.0f ns apart on port %0d for a bag of %0.0f ns", first.vl,
                      second.departure_ns - first.departure_ns, first.port, interval));
  endfunction
