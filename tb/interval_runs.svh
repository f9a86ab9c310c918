// ============================================================================
// interval_runs.svh: directed runs on the schedule walk and VL intervals
// ============================================================================

  // ==========================================================================
  // Entry beyond the cluster length
  // ==========================================================================

  localparam int LONG_HOLD_PORT   = 0;
  localparam int LONG_CUT_PORT    = 6;
  localparam int LONG_ZERO_PORT   = 3;
  localparam int LONG_NEAR_PORT   = 5;
  localparam int LONG_FIRST_TICK  = 120;
  localparam int LONG_BEYOND_TICK = 1750;
  localparam int LONG_ZERO_BEYOND = 1600;
  localparam int LONG_NEAR_SECOND = 800;
  localparam int LONG_CYCLES      = 6;

  // Every trigger of the port in the window sends its TT frame within the
  // latency, and every burst ahead of it ends with its gap before the TT
  // start. A TT frame that starts late is held to the start it was due by,
  // so an RC frame that pushed it back is named as well.
  function automatic int check_index_zero(int port, real from_ns, real until_ns, string name);
    int checked = 0;
    foreach (model.trigger_edges[port][n]) begin
      real edge_ns = model.trigger_edges[port][n];
      real due_ns = edge_ns + TT_LATENCY_MAX_CYCLES * core_period;
      real limit_ns = due_ns;
      frame_item tt = null;
      if (edge_ns < from_ns || edge_ns >= until_ns || model.trigger_empty[port][n])
        continue;
      foreach (model.by_id[id])
        if (model.by_id[id].kind == CLASS_TT && model.by_id[id].port == port &&
            model.by_id[id].trigger_ns == edge_ns)
          tt = model.by_id[id];
      checked++;
      check(tt != null && tt.delivered,
            $sformatf("%s: TT frame of the trigger at %0.1f ns on port %0d not sent", name, edge_ns, port));
      if (tt == null || !tt.delivered)
        continue;
      check(tt.departure_ns - edge_ns >= TT_LATENCY_MIN_NS && tt.departure_ns <= due_ns,
            $sformatf("%s: TT frame on port %0d starts %0.1f ns after its trigger edge at %0.1f ns", name, port,
                      tt.departure_ns - edge_ns, edge_ns));
      if (tt.departure_ns < limit_ns)
        limit_ns = tt.departure_ns;
      foreach (observer[port].log_start[i])
        if (observer[port].log_id[i] != tt.id && observer[port].log_start[i] < limit_ns &&
            observer[port].log_end[i] > edge_ns - 20000.0)
          check(idle_octets(observer[port].log_end[i], limit_ns) >= MIN_GAP_OCTETS,
                $sformatf("%s: burst of frame %0d on port %0d from %0.1f to %0.1f ns reaches the TT start due %0.1f ns after the trigger edge at %0.1f ns",
                          name, observer[port].log_id[i], port, observer[port].log_start[i],
                          observer[port].log_end[i], limit_ns - edge_ns, edge_ns));
    end
    return checked;
  endfunction

  // Ports 0 (hold) and 6 (preempt) carry the list {120, 1750} under RC load,
  // port 3 the list {0, 1600} and port 5 the list {0, 800}, all in a cluster
  // cycle of 1500 ticks. The second entry of ports 0, 3 and 6 is never
  // reached, so index 0 of the next cycle is their next trigger.
  task automatic run_long_entry();
    int  base;
    int  checked;
    real from_ns;
    real until_ns;

    cluster = SHORT_CLUSTER;
    tt_length_min = 60;
    tt_length_max = 60;
    rc_length_min = 100;
    rc_length_max = 400;
    rc_depth = 3;
    enable_ports(LONG_HOLD_PORT, LONG_HOLD_PORT, 0, 0);
    enable_ports(LONG_CUT_PORT, LONG_CUT_PORT, 1, 1);
    enable_ports(LONG_ZERO_PORT, LONG_ZERO_PORT, 0, 0);
    enable_ports(LONG_NEAR_PORT, LONG_NEAR_PORT, 0, 0);
    add_entry(WORK, LONG_HOLD_PORT, LONG_FIRST_TICK, 0);
    add_entry(WORK, LONG_HOLD_PORT, LONG_BEYOND_TICK, 1);
    add_entry(WORK, LONG_CUT_PORT, LONG_FIRST_TICK, 0);
    add_entry(WORK, LONG_CUT_PORT, LONG_BEYOND_TICK, 1);
    add_entry(WORK, LONG_ZERO_PORT, 0, 0);
    add_entry(WORK, LONG_ZERO_PORT, LONG_ZERO_BEYOND, 1);
    add_entry(WORK, LONG_NEAR_PORT, 0, 0);
    add_entry(WORK, LONG_NEAR_PORT, LONG_NEAR_SECOND, 1);
    foreach (plan_enable[p])
      if (plan_enable[p]) begin
        tt_feed[p] = 1;
        observer[p].keep_log = 1;
      end
    watchdog_ns = 400000.0;

    bring_up();
    feed_rc(LONG_HOLD_PORT, LONG_HOLD_PORT);
    feed_rc(LONG_CUT_PORT, LONG_CUT_PORT);
    base = model.cycle;

    // The first cycle of mode 1 plans on an unknown length, so it is left out
    wait_time(base + 1, 0);
    from_ns = $realtime;
    wait_time(base + 1 + LONG_CYCLES, 0);
    until_ns = $realtime;
    wait_time(base + 1 + LONG_CYCLES, LONG_FIRST_TICK + 100);

    checked = check_index_zero(LONG_HOLD_PORT, from_ns, until_ns, "hold port, entry beyond the length");
    checked += check_index_zero(LONG_CUT_PORT, from_ns, until_ns, "preempting port, entry beyond the length");
    checked += check_index_zero(LONG_ZERO_PORT, from_ns, until_ns, "index 0 at tick 0 after a skipped entry");
    checked += check_index_zero(LONG_NEAR_PORT, from_ns, until_ns, "index 0 at tick 0 after a reached entry");
    $display("long_entry: %0d triggers checked, %0d bursts on port %0d and %0d on port %0d", checked,
             observer[LONG_HOLD_PORT].log_start.size(), LONG_HOLD_PORT, observer[LONG_CUT_PORT].log_start.size(),
             LONG_CUT_PORT);
    check(checked == 5 * LONG_CYCLES, $sformatf("%0d of %0d triggers checked", checked, 5 * LONG_CYCLES));
    print_latency_figures();
    finish_run(0);
  endtask

  // ==========================================================================
  // VL shared by two ports whose departures are written out of order
  // ==========================================================================

  localparam int SHARE_VL       = 5;
  localparam int SHARE_BAG      = 2;
  localparam int SHARE_OTHER_VL = 3;
  localparam int SHARE_NEAR     = 0;
  localparam int SHARE_FAR      = 2;
  localparam int SHARE_LONG     = 1000;
  localparam int SHARE_TRIALS   = 24;
  localparam int SHARE_FIRST    = 640;
  localparam int SHARE_STEP     = 10;

  // First octets of consecutive frames of one VL on one port
  function automatic void check_pair_spacing(frame_item first, frame_item second, string name);
    real least = real'(SHARE_BAG * REGULATOR_UNIT) * core_period + 50.0;
    check(first.delivered && second.delivered, $sformatf("%s: frame of VL %0d not sent", name, first.vl));
    if (first.delivered && second.delivered)
      check(second.departure_ns - first.departure_ns >= least,
            $sformatf("%s: first octets of VL %0d on port %0d %0.1f ns apart, at least %0.1f ns required", name,
                      first.vl, first.port, second.departure_ns - first.departure_ns, least));
  endfunction

  // Port 2 sends F (VL 3), A2 (VL 5) and G (VL 3), and picks A2 while F is
  // on the wire. Port 0 sends P0 and A0 (VL 5), and A0 waits a bag behind P0.
  // P0 comes one step later at each trial, so that A0 becomes eligible
  // after A2 has been picked in some trials and A0 starts ahead of A2 while
  // its departure is written after that of A2. B2 (VL 5) then arrives on
  // port 2 after both departures.
  task automatic run_shared_vl();
    frame_item near_first[$];
    frame_item near_second[$];
    frame_item far_first[$];
    frame_item far_second[$];
    frame_item opener;
    int reversed = 0;
    real unit = REGULATOR_UNIT * core_period;

    enable_ports(SHARE_NEAR, SHARE_NEAR, 0, 0);
    enable_ports(SHARE_FAR, SHARE_FAR, 0, 0);
    plan_vl = {SHARE_VL, SHARE_OTHER_VL};
    plan_vl_partition = {0, 0};
    plan_bag = {SHARE_BAG, 0};
    observer[SHARE_NEAR].keep_log = 1;
    observer[SHARE_FAR].keep_log = 1;
    watchdog_ns = 900000.0;

    bring_up();

    // The model spaces a queued frame from a departure of its VL on any port
    // of the partition, while a queued frame is held only by departures on
    // its own port. Its spacing check is therefore left off for VL 5, whose
    // spacing is checked port by port below.
    model.vl_uncertain[0][SHARE_VL] = 1;

    // One frame clears the fresh flag, so that later admissions read a last
    // time that lies more than a bag back
    opener = make_frame(CLASS_RC, SHARE_NEAR, 60, SHARE_VL, -1, 0);
    bulk[0].push_back(opener);
    wait_delivered(opener, 2000);
    check(opener.delivered, $sformatf("first frame of VL %0d not sent", SHARE_VL));

    for (int n = 0; n < SHARE_TRIALS; n++) begin
      frame_item long_frame = make_frame(CLASS_RC, SHARE_FAR, SHARE_LONG, SHARE_OTHER_VL, -1, 0);
      frame_item far_a = make_frame(CLASS_RC, SHARE_FAR, 60, SHARE_VL, -1, 0);
      frame_item short_frame = make_frame(CLASS_RC, SHARE_FAR, 60, SHARE_OTHER_VL, -1, 0);
      frame_item near_p = make_frame(CLASS_RC, SHARE_NEAR, 60, SHARE_VL, -1, 0);
      frame_item near_a = make_frame(CLASS_RC, SHARE_NEAR, 60, SHARE_VL, -1, 0);
      frame_item far_b = make_frame(CLASS_RC, SHARE_FAR, 60, SHARE_VL, -1, 0);

      bulk[0].push_back(long_frame);
      bulk[0].push_back(far_a);
      bulk[0].push_back(short_frame);
      wait_cycles(SHARE_FIRST + SHARE_STEP * n);
      bulk[0].push_back(near_p);
      bulk[0].push_back(near_a);
      wait_delivered(far_a, 4000);
      wait_delivered(near_a, 4000);
      bulk[0].push_back(far_b);
      wait_delivered(far_b, 4000);
      wait_delivered(short_frame, 4000);

      if (near_a.delivered && far_a.delivered && far_b.delivered && near_a.departure_ns < far_a.departure_ns)
        reversed++;
      $display("shared_vl trial %0d: F %0.1f, A2 %0.1f, P0 %0.1f, A0 %0.1f, B2 %0.1f ns, B2 - A2 %0.1f ns", n,
               long_frame.departure_ns, far_a.departure_ns, near_p.departure_ns, near_a.departure_ns,
               far_b.departure_ns, far_b.departure_ns - far_a.departure_ns);
      near_first.push_back(near_p);
      near_second.push_back(near_a);
      far_first.push_back(far_a);
      far_second.push_back(far_b);

      // The next A2 must read a last time more than a bag back
      while ($realtime < far_b.departure_ns + real'(SHARE_BAG) * unit + 500.0)
        @(edge_done);
    end

    for (int n = 0; n < SHARE_TRIALS; n++) begin
      string name = $sformatf("trial %0d, P0 %0d cycles after F", n, SHARE_FIRST + SHARE_STEP * n);
      check_pair_spacing(near_first[n], near_second[n], name);
      check_pair_spacing(far_first[n], far_second[n], name);
      if (n == 0)
        check_pair_spacing(opener, near_first[n], name);
      if (n > 0) begin
        check_pair_spacing(near_second[n - 1], near_first[n], name);
        check_pair_spacing(far_second[n - 1], far_first[n], name);
      end
    end
    $display("shared_vl: A0 started ahead of A2 in %0d of %0d trials", reversed, SHARE_TRIALS);
    check(reversed > 0, $sformatf("A0 never started ahead of A2 in %0d trials", SHARE_TRIALS));
    finish_run(0);
  endtask

  // ==========================================================================
  // RC_INTERVAL write while a frame of the VL is on the line
  // ==========================================================================

  localparam int WRITE_VL      = 7;
  localparam int WRITE_OLD_BAG = 10;
  localparam int WRITE_NEW_BAG = 1;
  localparam int WRITE_PORT    = 0;
  localparam int WRITE_LENGTH  = 500;

  // A departs with a bag of 10 units. The bag is written to 1 while A is on
  // the line, then B and C arrive. B is the first frame after the write, so
  // it leaves right after A, and C is held only by B under the new bag.
  task automatic run_bag_write();
    config_record_t records[$];
    frame_item ahead;
    frame_item first;
    frame_item second;
    int   ahead_burst;
    int   first_burst;
    real  interval = real'(WRITE_NEW_BAG * REGULATOR_UNIT) * core_period;

    enable_ports(WRITE_PORT, WRITE_PORT, 0, 0);
    plan_vl.push_back(WRITE_VL);
    plan_vl_partition.push_back(WRITE_PORT / 3);
    plan_bag.push_back(WRITE_OLD_BAG);
    observer[WRITE_PORT].keep_log = 1;
    watchdog_ns = 95000.0;

    // The run ends well before the first boundary, so the ports never walk
    // the schedule of mode 0
    power_on();
    configure_rc();

    ahead = make_frame(CLASS_RC, WRITE_PORT, WRITE_LENGTH, WRITE_VL, -1, 0);
    bulk[WRITE_PORT / 3].push_back(ahead);
    for (int i = 0; i < 2000 && !ahead.wire_started; i++)
      @(edge_done);
    check(ahead.wire_started, "frame A never started");

    records.push_back(record(WRITE_PORT / 3, 16'h0400 + WRITE_VL, 64'(WRITE_NEW_BAG)));
    send_management(WRITE_PORT / 3 + 1, make_management(records));
    wait_cycles(LAND_CYCLES + 20);
    check(!ahead.delivered && observer[WRITE_PORT].in_burst, "bag write landed after frame A had ended");

    first = make_frame(CLASS_RC, WRITE_PORT, 60, WRITE_VL, -1, 0);
    second = make_frame(CLASS_RC, WRITE_PORT, 60, WRITE_VL, -1, 0);
    bulk[WRITE_PORT / 3].push_back(first);
    bulk[WRITE_PORT / 3].push_back(second);
    wait_taken(second);
    check(!ahead.delivered, "frames B and C stored after frame A had ended");
    wait_delivered(second, 3000);

    $display("bag_write: A at %0.1f ns, B at %0.1f ns, C at %0.1f ns, C - B %0.1f ns for a new bag of %0.1f ns",
             ahead.departure_ns, first.departure_ns, second.departure_ns, second.departure_ns - first.departure_ns,
             interval);
    check(ahead.delivered && first.delivered && second.delivered, "frames A, B and C not all sent");
    ahead_burst = find_burst(WRITE_PORT, ahead.id, BURST_EXPRESS, 0);
    first_burst = find_burst(WRITE_PORT, first.id, BURST_EXPRESS, 0);
    if (ahead_burst >= 0 && first_burst >= 0)
      check(idle_octets(observer[WRITE_PORT].log_end[ahead_burst], observer[WRITE_PORT].log_start[first_burst]) <=
            MIN_GAP_OCTETS + 0.5,
            $sformatf("frame B, first of VL %0d after the bag write, starts %0.1f octets after frame A", WRITE_VL,
                      idle_octets(observer[WRITE_PORT].log_end[ahead_burst],
                                  observer[WRITE_PORT].log_start[first_burst])));
    if (first.delivered && second.delivered) begin
      check(second.departure_ns - first.departure_ns >= interval + 50.0,
            $sformatf("frame C of VL %0d starts %0.1f ns after frame B, under the new bag of %0.1f ns plus 50 ns",
                      WRITE_VL, second.departure_ns - first.departure_ns, interval));
      check(second.departure_ns - first.departure_ns <= interval + RC_START_NS,
            $sformatf("frame C of VL %0d starts %0.1f ns after frame B, beyond the new bag of %0.1f ns plus %0.0f ns",
                      WRITE_VL, second.departure_ns - first.departure_ns, interval, RC_START_NS));
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // Entry just below the shortest cycle, in a cycle of unknown length
  // ==========================================================================

  localparam int NEAR_FIRST   = 50;
  localparam int NEAR_SECOND  = 1390;
  localparam int NEAR_CLUSTER = 3000;
  localparam int NEAR_LENGTH  = 2900;
  localparam int NEAR_OCTETS  = 400;

  // Local ports 0 to 2 hold the list {50, 1390} in cycles of 3000 ticks, and
  // CLUSTER_LENGTH is written to 2900, so the partition does not know the
  // length of the next cycle. The entry at tick 1390 lies below 1,401 and is
  // reached in every legal cycle, so gap fit plans against that entry alone
  // (Interface 8.3), and a 400-octet RC frame stored on each port after the
  // TT frame at tick 50 fits and leaves ahead of it.
  task automatic run_near_length();
    config_record_t records[$];
    frame_item item[3];
    real trigger_ns;
    int base;

    cluster = NEAR_CLUSTER;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(0, 2, 0, 0);
    for (int p = 0; p < 3; p++) begin
      add_entry(WORK, p, NEAR_FIRST, 0);
      add_entry(WORK, p, NEAR_SECOND, 1);
      tt_feed[p] = 1;
      observer[p].keep_log = 1;
    end
    watchdog_ns = 200000.0;

    bring_up();
    base = model.cycle + 1;
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(NEAR_LENGTH)));
    wait_time(base, 500);
    send_management(0, make_management(records));
    wait_time(base + 1, NEAR_FIRST + 10);
    check(model.cluster_length == NEAR_LENGTH,
          $sformatf("cluster length %0d in the cycle after the write", model.cluster_length));

    for (int p = 0; p < 3; p++) begin
      item[p] = make_frame(CLASS_RC, p, NEAR_OCTETS, rc_vl_base + p, -1, 0);
      bulk[0].push_back(item[p]);
    end
    wait_time(base + 1, NEAR_SECOND);
    trigger_ns = $realtime;
    wait_cycles(200);
    for (int p = 0; p < 3; p++) begin
      check(item[p].wire_started && item[p].departure_ns < trigger_ns,
            $sformatf("RC frame on port %0d stored after tick %0d of a cycle of unknown length left %0.0f ns after the trigger at tick %0d, before which it fits",
                      p, NEAR_FIRST, item[p].wire_started ? item[p].departure_ns - trigger_ns : -1.0, NEAR_SECOND));
      check_clear_of_tt(p, item[p], trigger_ns, "RC frame stored after tick 50");
      $display("near_length: RC frame of %0d octets on port %0d starts %0.0f ns before the trigger at tick %0d",
               NEAR_OCTETS, p, item[p].wire_started ? trigger_ns - item[p].departure_ns : -1.0, NEAR_SECOND);
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // RC frame stored late in the cycle before a mode switch
  // ==========================================================================

  localparam int SWITCH_CLUSTER = 3000;
  localparam int SWITCH_OLD     = 1000;
  localparam int SWITCH_NEW     = 100;
  localparam int SWITCH_STORED  = 2950;

  // Local ports 0 to 2 hold. Mode 1 fires at tick 1000 and mode 0 at tick
  // 100. A mode request before the cutoff makes mode 0 active at the next
  // boundary, and a 1514-octet RC frame stored on each port from tick 2180 of
  // that cycle would end long after tick 100 of the new mode, so gap fit must
  // hold it for the new mode's first trigger (Interface 6.2 and 8.5).
  task automatic run_switch_late();
    config_record_t records[$];
    frame_item item[3];
    real trigger_ns;
    int base;

    cluster = SWITCH_CLUSTER;
    tt_length_min = 64;
    tt_length_max = 64;
    enable_ports(0, 2, 0, 0);
    for (int p = 0; p < 3; p++) begin
      add_entry(WORK, p, SWITCH_OLD, 0);
      tt_feed[p] = 1;
      observer[p].keep_log = 1;
    end
    watchdog_ns = 200000.0;

    bring_up();
    base = model.cycle + 1;
    for (int p = 0; p < 3; p++)
      add_entry(OTHER, p, SWITCH_NEW, 1);
    schedule_records(OTHER, records);
    write_records(records);
    load_slots(OTHER);
    records.delete();
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(OTHER)));
    wait_time(base, 200);
    send_management(0, make_management(records));

    for (int p = 0; p < 3; p++)
      item[p] = make_frame(CLASS_RC, p, 1514, rc_vl_base + p, -1, 0);
    wait_time(base, SWITCH_STORED - 3 * item[0].words.size() - 4);
    check(model.switch_pending, "mode request not pending in the cycle before the switch");
    for (int p = 0; p < 3; p++)
      bulk[0].push_back(item[p]);
    wait_time(base + 1, SWITCH_NEW);
    trigger_ns = $realtime;
    check(model.active_mode == OTHER, "mode 0 not active after the switch");
    wait_cycles(1600);
    for (int p = 0; p < 3; p++) begin
      void'(check_tt_start(p, trigger_ns, "first TT frame of the new mode"));
      check_clear_of_tt(p, item[p], trigger_ns, "RC frame stored before the switch");
    end
    finish_run(0);
  endtask
