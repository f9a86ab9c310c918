// ============================================================================
// schedule_runs.svh: directed runs on list ends and index 0
// ============================================================================

  // ==========================================================================
  // Expected walk
  // ==========================================================================

  // Lists that the bench expects each port to walk in each mode. Entries
  // past the count are never expected to fire. The arrays are fixed, since
  // the simulator mishandles repeated pushes to an array of 12 queues.
  localparam int WALK_ENTRIES = 4;

  int  walk_count[2][QUEUE_PORTS] = '{default: '{default: 0}};
  int  walk_tick[2][QUEUE_PORTS][WALK_ENTRIES];
  int  walk_slot[2][QUEUE_PORTS][WALK_ENTRIES];
  bit  walk_full[2][QUEUE_PORTS][WALK_ENTRIES];
  bit  walk_empty_once[QUEUE_PORTS][SLOTS] = '{default: '{default: 0}};
  bit  walk_keep_empty[QUEUE_PORTS][SLOTS] = '{default: '{default: 0}};
  bit  walk_tracking = 0;

  // Boundaries seen
  int  boundary_cycle[$];
  real boundary_ns[$];

  // Expected triggers
  int  expect_port[$];
  int  expect_cycle[$];
  int  expect_tick[$];
  int  expect_detail[$];
  int  expect_slot[$];
  bit  expect_empty[$];
  real expect_edge_ns[$];

  function automatic void plan_walk(int mode, int port, int count, int ticks[$], int slots[$]);
    walk_count[mode][port] = count;
    foreach (ticks[i]) begin
      walk_tick[mode][port][i] = ticks[i];
      walk_slot[mode][port][i] = slots[i];
      walk_full[mode][port][i] = 1;
    end
  endfunction

  // Schedule records of one port's list, last bit on the given index
  function automatic void list_records(int mode, int port, int ticks[$], int slots[$], int last_index,
                                       ref config_record_t records[$]);
    int base = (mode << 8) | ((port % 3) << 6);
    foreach (ticks[i])
      records.push_back(record(port / 3, base + i, schedule_entry(1, i == last_index, ticks[i], slots[i])));
  endfunction

  // Every boundary adds the triggers of the active mode's lists. A slot kept
  // empty is marked again after every trigger, so that the feeder never
  // refills it.
  task automatic follow_walk();
    int seen = -1;
    forever begin
      @(edge_done);
      foreach (walk_keep_empty[p, s])
        if (walk_keep_empty[p][s])
          tt_skip_once[p][s] = 1;
      if (!model.time_valid || model.cycle == seen)
        continue;
      seen = model.cycle;
      boundary_cycle.push_back(model.cycle);
      boundary_ns.push_back($realtime);
      if (!walk_tracking)
        continue;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < walk_count[model.active_mode][p]; i++) begin
          int slot = walk_slot[model.active_mode][p][i];
          bit empty = !walk_full[model.active_mode][p][i] || walk_empty_once[p][slot];
          walk_empty_once[p][slot] = 0;
          expect_port.push_back(p);
          expect_cycle.push_back(model.cycle);
          expect_tick.push_back(walk_tick[model.active_mode][p][i]);
          expect_detail.push_back((model.active_mode << 9) | (i << 3) | slot);
          expect_slot.push_back(slot);
          expect_empty.push_back(empty);
          expect_edge_ns.push_back($realtime + real'(walk_tick[model.active_mode][p][i]) * core_period);
        end
    end
  endtask

  function automatic real boundary_of(int cycle_number);
    for (int i = boundary_cycle.size() - 1; i >= 0; i--)
      if (boundary_cycle[i] == cycle_number)
        return boundary_ns[i];
    return -1.0;
  endfunction

  function automatic bit missing_reported(int port, int detail, real edge_ns);
    foreach (model.events[i])
      if (model.events[i].code == CODE_TT_MISSING && model.events[i].source == port &&
          model.events[i].detail == detail && model.events[i].matched &&
          model.events[i].earliest <= edge_ns && model.events[i].latest >= edge_ns)
        return 1;
    return 0;
  endfunction

  function automatic bit is_tt_burst(int port, int index);
    int unsigned id = observer[port].log_id[index];
    return observer[port].log_kind[index] == BURST_EXPRESS && model.by_id.exists(id) &&
           model.by_id[id].kind == CLASS_TT;
  endfunction

  // First TT frame within the latency of the edge, of the slot if given
  function automatic int tt_burst_after(int port, real edge_ns, int slot);
    foreach (observer[port].log_start[i])
      if (is_tt_burst(port, i) && observer[port].log_start[i] >= edge_ns &&
          observer[port].log_start[i] <= edge_ns + TT_LATENCY_MAX_CYCLES * core_period + TX_PERIOD &&
          (slot < 0 || model.by_id[observer[port].log_id[i]].slot == slot))
        return i;
    return -1;
  endfunction

  // Every expected trigger from from_ns up to until_ns: a full slot sends
  // its own frame within the TT latency of the trigger edge, an empty one
  // sends nothing and is reported. No other TT frame leaves the ports. The
  // frame of index 0 can start within the latency of an empty trigger at
  // the cycle's last ticks, so only frames of the empty slot count there.
  function automatic void check_walk(real from_ns, real until_ns, string name, output int sent, output int missing);
    int per_port[QUEUE_PORTS] = '{default: 0};
    bit tracked[QUEUE_PORTS] = '{default: 0};
    sent = 0;
    missing = 0;
    foreach (expect_port[n]) begin
      int port = expect_port[n];
      real edge_ns = expect_edge_ns[n];
      string entry = $sformatf("%s: port %0d entry %0d (tick %0d, slot %0d) of cycle %0d", name, port,
                               expect_detail[n][8:3], expect_tick[n], expect_slot[n], expect_cycle[n]);
      if (edge_ns < from_ns || edge_ns >= until_ns)
        continue;
      tracked[port] = 1;
      if (expect_empty[n]) begin
        missing++;
        check(missing_reported(port, expect_detail[n], edge_ns),
              $sformatf("%s with an empty slot raised no TT_MISSING", entry));
        begin
          int found = tt_burst_after(port, edge_ns, expect_slot[n]);
          check(found < 0, $sformatf("%s with an empty slot sent frame %0d", entry,
                                     found < 0 ? 0 : observer[port].log_id[found]));
        end
      end else begin
        int found = tt_burst_after(port, edge_ns, expect_slot[n]);
        sent++;
        per_port[port]++;
        if (found < 0)
          found = tt_burst_after(port, edge_ns, -1);
        check(found >= 0, $sformatf("%s sent no TT frame after its trigger edge", entry));
        if (found >= 0) begin
          frame_item item = model.by_id[observer[port].log_id[found]];
          real latency = observer[port].log_start[found] - edge_ns;
          check(item.port == port && item.slot == expect_slot[n],
                $sformatf("%s sent %s", entry, item.describe()));
          check(latency >= TT_LATENCY_MIN_NS && latency <= TT_LATENCY_MAX_CYCLES * core_period,
                $sformatf("%s starts %0.1f ns after its trigger edge", entry, latency));
        end
      end
    end

    // Frames beyond the expected ones
    foreach (tracked[p]) begin
      int count = 0;
      if (!tracked[p])
        continue;
      foreach (observer[p].log_start[i])
        if (is_tt_burst(p, i) && observer[p].log_start[i] >= from_ns && observer[p].log_start[i] < until_ns)
          count++;
      check(count == per_port[p], $sformatf("%s: port %0d sent %0d TT frames for %0d triggers with a frame", name,
                                            p, count, per_port[p]));
    end

    foreach (model.received_code[i])
      if (model.received_code[i] == CODE_TT_MISSING)
        fail($sformatf("%s: unexpected TT_MISSING of port %0d, detail %0h, at %0.0f ns", name,
                       model.received_source[i], model.received_detail[i], model.received_ns[i]));
  endfunction

  // Frames that must stay in their slots
  function automatic void check_held(frame_item held[$], string name);
    foreach (held[i])
      check(!held[i].wire_started && !held[i].delivered,
            $sformatf("%s: %s left, though its entry lies after the last one", name, held[i].describe()));
  endfunction

  task automatic request_mode(int mode);
    config_record_t records[$];
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(mode)));
    send_management(0, make_management(records));
  endtask

  // ==========================================================================
  // Entries after the last one
  // ==========================================================================

  localparam int LAST_EMPTY_PORT = 8;
  localparam int LAST_MISS_PORT  = 3;

  // Ports 1, 2, 3, 8 and 11 walk mode 1 with the list {100, 400, 700, 1000}
  // in slots 0 to 3. Mode 0 is written with {150, 450 last, 750, 1050} in
  // slots 4 to 7, and made active. Index 1 of mode 1 is then rewritten with
  // last set, and mode 1 made active again. Slots 6 and 7, and 2 and 3 after
  // the rewrite, hold frames that must never leave, except on port 8, whose
  // slots 6 and 7 stay empty and must raise no TT_MISSING. Port 3's slot 5
  // is empty in the first cycle of mode 0.
  task automatic run_list_last();
    int ports[$] = {1, 2, 3, 8, 11};
    int work_ticks[$] = {100, 400, 700, 1000};
    int work_slots[$] = {0, 1, 2, 3};
    int other_ticks[$] = {150, 450, 750, 1050};
    int other_slots[$] = {4, 5, 6, 7};
    config_record_t records[$];
    frame_item held[$];
    int base;
    int switched;
    int returned;
    int sent;
    int missing;
    real from_ns;
    real until_ns;

    cluster = SHORT_CLUSTER;
    status_period = 2000;
    tt_length_min = 64;
    tt_length_max = 64;
    foreach (ports[n]) begin
      int p = ports[n];
      enable_ports(p, p, 0, 0);
      foreach (work_ticks[i])
        add_entry(WORK, p, work_ticks[i], work_slots[i]);
      plan_walk(WORK, p, 4, work_ticks, work_slots);
      plan_walk(OTHER, p, 2, other_ticks, other_slots);
      tt_feed[p] = 1;
      observer[p].keep_log = 1;
    end
    watchdog_ns = 500000.0;

    fork
      follow_walk();
    join_none
    walk_tracking = 1;
    bring_up();
    base = model.cycle;
    walk_empty_once[LAST_MISS_PORT][5] = 1;

    // Mode 0 ends its lists at index 1
    foreach (ports[n])
      list_records(OTHER, ports[n], other_ticks, other_slots, 1, records);
    write_records(records);
    foreach (ports[n]) begin
      int p = ports[n];
      for (int s = 4; s < 8; s++) begin
        frame_item item;
        if ((p == LAST_EMPTY_PORT && s >= 6) || (p == LAST_MISS_PORT && s == 5))
          continue;
        item = make_frame(CLASS_TT, p, 64, 0, s, 0);
        urgent[p / 3].push_back(item);
        if (s >= 6)
          held.push_back(item);
      end
    end
    wait_time(base + 2, 0);
    switch_mode(OTHER);
    switched = model.cycle;

    // Mode 1 shortened to index 1, with indexes 2 and 3 still valid
    records.delete();
    foreach (ports[n]) begin
      int p = ports[n];
      records.push_back(record(p / 3, (WORK << 8) | ((p % 3) << 6) | 1, schedule_entry(1, 1, work_ticks[1],
                                                                                        work_slots[1])));
      walk_count[WORK][p] = 2;
    end
    write_records(records);
    foreach (ports[n])
      for (int s = 2; s < 4; s++) begin
        frame_item item = model.slot_item[ports[n]][s];
        check(item != null, $sformatf("slot %0d of port %0d empty before the rewritten list", s, ports[n]));
        if (item != null)
          held.push_back(item);
      end
    wait_time(switched + 2, 0);
    switch_mode(WORK);
    returned = model.cycle;
    wait_time(returned + 3, 0);
    until_ns = $realtime;
    from_ns = boundary_of(base);
    check(from_ns > 0.0 && switched == base + 3 && returned == base + 6,
          $sformatf("mode 0 from cycle %0d and mode 1 again from cycle %0d, after mode 1 from cycle %0d", switched,
                    returned, base));
    wait_cycles(600);

    check_walk(from_ns, until_ns, "list_last", sent, missing);
    check_held(held, "list_last");
    $display("list_last: cycles %0d to %0d in mode 1, %0d to %0d in mode 0 ending at index 1, %0d to %0d in mode 1 ending at index 1",
             base, switched - 1, switched, returned - 1, returned, returned + 2);
    $display("list_last: %0d triggers with a frame, %0d with an empty slot and %0d frames held behind the last entry checked",
             sent, missing, held.size());
    check(sent == 5 * (4 * 3 + 2 * 6) - 1 && missing == 1,
          $sformatf("%0d triggers with a frame and %0d empty ones checked", sent, missing));
    foreach (ports[n])
      $display("list_last: port %0d in the last status frame, tt_sent %0d and tt_missed %0d", ports[n],
               model.status_values[ports[n]][COUNT_TT_SENT], model.status_values[ports[n]][COUNT_TT_MISSED]);
    walk_tracking = 0;
    print_latency_figures();
    finish_run(1);
  endtask

  // ==========================================================================
  // Index 0 at tick 0 behind a trigger just before the boundary
  // ==========================================================================

  localparam int EDGE_ROUNDS = 5;

  // Ports 2 to 5 walk {0, T1, L - k last} in slots {0, 1, 2} in mode 1 and
  // {4, 5, 6} in mode 0, with k from 1 to 8 set per port and round. The slot
  // of the entry at L - k stays empty, because a TT frame there would lie
  // closer to index 0 than two triggers of a port may (Interface 6.2). Its
  // trigger leaves the read of index 0 in flight at the boundary. Every
  // round is two cluster cycles long and ends in a mode switch, so index 0
  // is checked behind such a read both without and with a switch.
  task automatic run_index0_edge();
    int ports[$] = {2, 3, 4, 5};
    int round_start[EDGE_ROUNDS];
    int mode = WORK;
    int sent;
    int missing;
    real from_ns;
    real until_ns;

    cluster = SHORT_CLUSTER;
    status_period = 2000;
    tt_length_min = 64;
    tt_length_max = 64;
    foreach (ports[n]) begin
      int p = ports[n];
      int ticks[$] = {0, 300 + 100 * n, cluster - (1 + (2 * n) % 8)};
      int slots[$] = {0, 1, 2};
      enable_ports(p, p, 0, 0);
      foreach (ticks[i])
        add_entry(WORK, p, ticks[i], slots[i]);
      plan_walk(WORK, p, 3, ticks, slots);
      walk_full[WORK][p][2] = 0;
      walk_keep_empty[p][2] = 1;
      walk_keep_empty[p][6] = 1;
      tt_skip_once[p][2] = 1;
      tt_skip_once[p][6] = 1;
      tt_feed[p] = 1;
      observer[p].keep_log = 1;
    end
    watchdog_ns = 600000.0;

    fork
      follow_walk();
    join_none
    walk_tracking = 1;
    bring_up();
    round_start[0] = model.cycle;

    for (int r = 0; r < EDGE_ROUNDS; r++) begin
      if (r > 0) begin
        check(model.active_mode == mode && model.cycle == round_start[r - 1] + 2,
              $sformatf("round %0d: mode %0d in cycle %0d", r, model.active_mode, model.cycle));
        round_start[r] = model.cycle;
      end
      $display("index0_edge: round %0d in mode %0d from cycle %0d, k %0d %0d %0d %0d on ports %0d %0d %0d %0d", r,
               mode, model.cycle, cluster - walk_tick[mode][ports[0]][2], cluster - walk_tick[mode][ports[1]][2],
               cluster - walk_tick[mode][ports[2]][2], cluster - walk_tick[mode][ports[3]][2], ports[0], ports[1],
               ports[2], ports[3]);
      if (r == EDGE_ROUNDS - 1)
        break;

      // Next round's lists into the inactive half
      begin
        config_record_t records[$];
        int next = 1 - mode;
        int first_slot = next == WORK ? 0 : 4;
        foreach (ports[n]) begin
          int p = ports[n];
          int ticks[$] = {0, (next == WORK ? 300 : 500) + 100 * n, cluster - (1 + (r + 1 + 2 * n) % 8)};
          int slots[$] = {first_slot, first_slot + 1, first_slot + 2};
          list_records(next, p, ticks, slots, 2, records);
          plan_walk(next, p, 3, ticks, slots);
          walk_full[next][p][2] = 0;
          for (int s = first_slot; s < first_slot + 2; s++)
            if (model.slot_item[p][s] == null)
              urgent[p / 3].push_back(make_frame(CLASS_TT, p, 64, 0, s, 0));
        end
        write_records(records);
        wait_time(round_start[r] + 1, 10);
        request_mode(next);
        wait_cycles(LAND_CYCLES + 5);
        check(model.switch_pending, $sformatf("round %0d: mode request not pending", r));
        mode = next;
        wait_time(round_start[r] + 2, 0);
      end
    end
    wait_time(round_start[EDGE_ROUNDS - 1] + 2, 0);
    until_ns = $realtime;

    // The first boundary of mode 1 follows a mode 0 that was never written
    from_ns = boundary_of(round_start[0] + 1);
    check(from_ns > 0.0, "boundary after the first cycle of mode 1 not seen");
    wait_cycles(600);

    check_walk(from_ns, until_ns, "index0_edge", sent, missing);
    $display("index0_edge: cycles %0d to %0d, %0d triggers with a frame and %0d with an empty slot at L - k checked",
             round_start[0] + 1, round_start[EDGE_ROUNDS - 1] + 1, sent, missing);
    check(sent == 2 * missing && missing == 4 * (2 * EDGE_ROUNDS - 1),
          $sformatf("%0d triggers with a frame and %0d empty ones checked", sent, missing));
    walk_tracking = 0;
    print_latency_figures();
    finish_run(1);
  endtask

  // ==========================================================================
  // Index 0 at tick 0 behind reads in flight, over varied dwells
  // ==========================================================================

  // Ports 3 to 5 walk {0, T1, L - k last} in slots {0, 1, 2} in mode 1 and
  // {4, 5, 6} in mode 0. The entry at L - k leaves the read of index 0 in
  // flight at the boundary for k of 1 to 3, and its slot stays empty as in
  // index0_edge. Port 4 has k of 1 and 2, so every one of its boundaries is
  // a restart or a switch behind such a read. Port 3 has k of 40 in mode 0,
  // where its read lands before the boundary. The modes alternate with
  // dwells of one to three cluster cycles, so the number of restarts and
  // switches between two checked boundaries is odd as well as even.
  task automatic run_generation_edge();
    int ports[$] = {3, 4, 5};
    int work_k[$] = {3, 1, 2};
    int other_k[$] = {40, 2, 3};
    int dwell[$] = {2, 1, 3, 2, 1, 3, 2};
    int segment_start[$];
    int mode = WORK;
    int total = 0;
    int base;
    int sent;
    int missing;
    real from_ns;
    real until_ns;

    cluster = SHORT_CLUSTER;
    status_period = 2000;
    tt_length_min = 64;
    tt_length_max = 64;
    foreach (ports[n]) begin
      int p = ports[n];
      int ticks[$] = {0, 300 + 100 * n, cluster - work_k[n]};
      int slots[$] = {0, 1, 2};
      enable_ports(p, p, 0, 0);
      foreach (ticks[i])
        add_entry(WORK, p, ticks[i], slots[i]);
      plan_walk(WORK, p, 3, ticks, slots);
      walk_full[WORK][p][2] = 0;
      walk_keep_empty[p][2] = 1;
      walk_keep_empty[p][6] = 1;
      tt_skip_once[p][2] = 1;
      tt_skip_once[p][6] = 1;
      tt_feed[p] = 1;
      observer[p].keep_log = 1;
    end
    foreach (dwell[i])
      total += dwell[i];
    watchdog_ns = 100000.0 + 3.0 * total * cluster * core_period;

    fork
      follow_walk();
    join_none
    walk_tracking = 1;
    bring_up();
    base = model.cycle;

    // Mode 0 lists, written once
    begin
      config_record_t records[$];
      foreach (ports[n]) begin
        int p = ports[n];
        int ticks[$] = {0, 500 + 100 * n, cluster - other_k[n]};
        int slots[$] = {4, 5, 6};
        list_records(OTHER, p, ticks, slots, 2, records);
        plan_walk(OTHER, p, 3, ticks, slots);
        walk_full[OTHER][p][2] = 0;
        for (int s = 4; s < 6; s++)
          if (model.slot_item[p][s] == null)
            urgent[p / 3].push_back(make_frame(CLASS_TT, p, 64, 0, s, 0));
      end
      write_records(records);
    end

    // Mode segments
    segment_start.push_back(base);
    foreach (dwell[i]) begin
      int start = segment_start[i];
      check(model.active_mode == mode && model.cycle == start,
            $sformatf("segment %0d: mode %0d in cycle %0d, expected mode %0d from cycle %0d", i,
                      model.active_mode, model.cycle, mode, start));
      $display("generation_edge: segment %0d in mode %0d for %0d cycles from cycle %0d", i, mode, dwell[i], start);
      if (i == dwell.size() - 1) begin
        wait_time(start + dwell[i], 0);
        break;
      end
      wait_time(start + dwell[i] - 1, 10);
      request_mode(1 - mode);
      wait_cycles(LAND_CYCLES + 5);
      check(model.switch_pending, $sformatf("segment %0d: mode request not pending", i));
      mode = 1 - mode;
      wait_time(start + dwell[i], 0);
      segment_start.push_back(start + dwell[i]);
    end
    until_ns = $realtime;

    // The first boundary of mode 1 follows a mode 0 that was never written
    from_ns = boundary_of(base + 1);
    check(from_ns > 0.0, "boundary after the first cycle of mode 1 not seen");
    wait_cycles(600);

    check_walk(from_ns, until_ns, "generation_edge", sent, missing);
    $display("generation_edge: cycles %0d to %0d, %0d triggers with a frame and %0d with an empty slot at L - k checked",
             base + 1, base + total - 1, sent, missing);
    check(sent == 2 * missing && missing == ports.size() * (total - 1),
          $sformatf("%0d triggers with a frame and %0d empty ones checked", sent, missing));
    walk_tracking = 0;
    print_latency_figures();
    finish_run(1);
  endtask
