// ============================================================================
// coverage_runs.svh: run phases after the checks of a design run
// ============================================================================

  task automatic run_phase();
    case (phase_name)
      "framing":      phase_framing();
      "credit_stall": phase_credit_stall();
      "late_entry":   phase_late_entry();
      "first_cycle":  phase_first_cycle();
      default:        ;
    endcase
  endtask

  // ==========================================================================
  // Framing errors on admitted frames, and the blocks they give back
  // ==========================================================================

  // Words with the marks of a sender that breaks the framing. The last mark,
  // when given, falls on the final word of the item.
  function automatic frame_item broken_frame(bit [31:0] tag, int data_words, bit last_mark, int source);
    frame_item item;
    item = new();
    next_id++;
    item.id = next_id;
    item.kind = CLASS_RESERVED;
    item.malformed = 1;
    item.bad_source = source;
    item.bad_reason = BAD_FRAMING;
    item.words.push_back(tag);
    for (int w = 0; w < data_words; w++)
      item.words.push_back(random.next());
    foreach (item.words[i]) begin
      item.tag_first.push_back(i == 0);
      item.tag_last.push_back(last_mark && i == item.words.size() - 1);
    end
    return item;
  endfunction

  // Runs after config_errors, which leaves ports 1 and 2 enabled on hold and
  // VLs 100 and 101 written in partition 0. The sync frames cut on port 1 hold
  // 28 blocks and 2 sync entries until their release, so four TT sync frames
  // that need all 64 blocks and all 4 entries are dropped if either leaks.
  // The second cut frame is short, because its tag comes before the first
  // one's unused blocks are back and an RC frame keeps 24 blocks in reserve.
  task automatic phase_framing();
    config_record_t records[$];
    frame_item cut_long;
    frame_item cut_short;
    frame_item interrupted;
    frame_item after;
    frame_item stray;
    frame_item held[4];
    int lengths[4] = '{1514, 1514, 960, 64};
    int queued;

    // Tag with its last mark
    queued = urgent[0].size();
    urgent[0].push_back(broken_frame(tag_word(CLASS_TT, 1, 0, 100, 0), 0, 1, 1));

    // Two sync frames cut short back to back, the second while the first chain is still walked
    cut_long = broken_frame(tag_word(CLASS_RC, 1, 1, 1514, 101), 100, 1, 1);
    cut_short = broken_frame(tag_word(CLASS_RC, 1, 1, 200, 101), 2, 1, 1);
    urgent[0].push_back(cut_long);
    urgent[0].push_back(cut_short);
    check(urgent[0].size() == queued + 3, $sformatf("%0d of 3 framing cases queued", urgent[0].size() - queued));
    wait_taken(cut_short);
    wait_cycles(100);

    // A tag inside a frame starts the next frame, then a word outside any frame
    interrupted = broken_frame(tag_word(CLASS_RC, 2, 0, 400, 100), 20, 0, 2);
    after = make_frame(CLASS_RC, 2, 100, 100, -1, 0);
    stray = broken_frame(32'h0, 0, 1, SOURCE_PARTITION);
    stray.tag_first[0] = 0;
    queued = urgent[0].size();
    urgent[0].push_back(interrupted);
    urgent[0].push_back(after);
    urgent[0].push_back(stray);
    check(urgent[0].size() == queued + 3, $sformatf("%0d of 3 framing cases queued", urgent[0].size() - queued));
    wait_taken(stray);

    // A cluster length below 64 is refused, and status frames read the counters
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'd63));
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'd300));
    write_stream(0, records);

    queued = urgent[0].size();
    foreach (held[s]) begin
      held[s] = make_frame(CLASS_TT, 1, lengths[s], 0, s, 1);
      urgent[0].push_back(held[s]);
    end
    check(urgent[0].size() == queued + 4, $sformatf("%0d of 4 TT sync frames queued", urgent[0].size() - queued));
    wait_taken(held[3]);
    wait_status(2);
    check(after.delivered, "frame after the interrupted one never left port 2");
    foreach (held[s])
      check(held[s].accepted && !held[s].drop_certain && !held[s].drop_possible,
            $sformatf("TT sync frame of slot %0d not predicted stored on port 1", s));
    check(model.status_values[1][COUNT_DROPPED] == 0,
          $sformatf("port 1 dropped %0d frames after the cut frames released their blocks",
                    model.status_values[1][COUNT_DROPPED]));
    append_behind_walk();
    pulse_after_pick();
  endtask

  // Port 7 has never stored a frame, so every next-block link of partition 2
  // pool 1 still reads block 0. A frame of VL 102 (bag 5.12 us) waits in
  // block 0 behind its predecessor while two frames are cut back to back in
  // blocks 1 to 7 and 8. The short chain is appended behind block 7 while
  // the long one is walked. Linked anywhere else, the walk would go on from
  // block 7 to block 0 and free it, so the next frame would be written over
  // the waiting one before it leaves.
  task automatic append_behind_walk();
    config_record_t records[$];
    frame_item opener;
    frame_item waiting;
    frame_item cut_long;
    frame_item cut_short;
    frame_item overwriter;
    int queued;

    records.push_back(record(2, 16'h0800 + 1, 64'h1));
    records.push_back(record(2, 16'h0400 + 102, 64'd4));
    records.push_back(record(2, 16'h0400 + 103, 64'd0));
    write_stream(2, records);

    opener = make_frame(CLASS_RC, 7, 64, 102, -1, 0);
    urgent[2].push_back(opener);
    wait_delivered(opener, 2000);
    check(opener.delivered, "first frame of VL 102 never left port 7");

    waiting = make_frame(CLASS_RC, 7, 64, 102, -1, 0);
    cut_long = broken_frame(tag_word(CLASS_RC, 1, 0, 1514, 103), 100, 1, 7);
    cut_short = broken_frame(tag_word(CLASS_RC, 1, 0, 200, 103), 2, 1, 7);
    queued = urgent[2].size();
    urgent[2].push_back(waiting);
    urgent[2].push_back(cut_long);
    urgent[2].push_back(cut_short);
    check(urgent[2].size() == queued + 3, $sformatf("%0d of 3 walk cases queued", urgent[2].size() - queued));
    wait_taken(cut_short);
    wait_cycles(100);

    overwriter = make_frame(CLASS_RC, 7, 64, 103, -1, 0);
    urgent[2].push_back(overwriter);
    wait_delivered(overwriter, 2000);
    check(overwriter.delivered, "frame stored after the appended walk never left port 7");
    check(!waiting.delivered, "second frame of VL 102 left port 7 within its bag");
    wait_delivered(waiting, 2000);
    check(waiting.delivered, "frame held across the appended walk never left port 7");
  endtask

  // Each trial queues a frame of VL 106 on local port 0 or 2 of partition 3
  // and behind it two frames of VL 104 and one of VL 105, all bag 0. The
  // first frame of VL 104 is picked once the one ahead closes, in the cycle
  // that ends 1,115 ns after the trial starts at the bench's seed. A transmit
  // reset pulse of 2 ns, placed 3 ns after a clk_core edge, holds the port in
  // reset for exactly two cycles: the cycle of the pick and the next in the
  // first trial on each port, the two after the pick in the second. Either way
  // the picked frame is flushed before its first word enters the pipeline, so
  // it never departs, and the port is free again three cycles after the pick.
  // The second frame of VL 104 is then the head and eligible, and being older
  // than the frame of VL 105 it must leave first. The frame ahead, which the
  // pulse cuts on the wire, and the picked one may each be counted as sent or
  // as dropped.
  localparam int  PULSE_TRIALS    = 4;
  localparam real PULSE_PERIOD_NS = 3840.0;
  localparam real PULSE_LEAD_NS   = 1080.0;

  task automatic pulse_after_pick();
    config_record_t records[$];
    frame_item ahead[PULSE_TRIALS];
    frame_item picked[PULSE_TRIALS];
    frame_item second[PULSE_TRIALS];
    frame_item other[PULSE_TRIALS];
    real start;
    int queued;
    int in_order = 0;

    records.push_back(record(3, 16'h0800, 64'h1));
    records.push_back(record(3, 16'h0800 + 2, 64'h1));
    records.push_back(record(3, 16'h0400 + 104, 64'd0));
    records.push_back(record(3, 16'h0400 + 105, 64'd0));
    records.push_back(record(3, 16'h0400 + 106, 64'd0));
    write_stream(3, records);

    // Trials start on a grid of 128 clk_core and 160 clk_tx cycles, so that
    // the scrub reads and the clock phases repeat from one trial to the next
    start = ($floor($realtime / 1280.0) + 1.0) * 1280.0;
    $display("pulse after pick: %0d trials from %0.1f ns", PULSE_TRIALS, start);
    for (int n = 0; n < PULSE_TRIALS; n++) begin
      int port = (n < 2) ? 9 : 11;
      #(start + n * PULSE_PERIOD_NS - $realtime);
      ahead[n] = make_frame(CLASS_RC, port, 120, 106, -1, 0);
      picked[n] = make_frame(CLASS_RC, port, 60, 104, -1, 0);
      second[n] = make_frame(CLASS_RC, port, 60, 104, -1, 0);
      other[n] = make_frame(CLASS_RC, port, 60, 105, -1, 0);
      queued = urgent[3].size();
      urgent[3].push_back(ahead[n]);
      urgent[3].push_back(picked[n]);
      urgent[3].push_back(second[n]);
      urgent[3].push_back(other[n]);
      check(urgent[3].size() == queued + 4, $sformatf("%0d of 4 frames of pulse trial %0d queued",
                                                      urgent[3].size() - queued, n));
      for (int i = 0; i < 2; i++) begin
        model.count_event(port, COUNT_RC_SENT, $realtime, $realtime + PULSE_PERIOD_NS, 1);
        model.count_event(port, COUNT_DROPPED, $realtime, $realtime + PULSE_PERIOD_NS, 1);
      end

      #(PULSE_LEAD_NS + (n % 2) * core_period + 8.0);
      rst_tx_n = 0;
      model.transmit_reset($realtime);
      foreach (observer[p]) begin
        observer[p].allow_abort = 1;
        observer[p].require_idle = 1;
      end
      #(2.0);
      rst_tx_n = 1;
      model.transmit_release($realtime);
      foreach (observer[p]) begin
        observer[p].require_idle = 0;
        observer[p].restart();
      end
      #(4.0 * TX_PERIOD);
      foreach (observer[p])
        observer[p].allow_abort = 0;
    end

    wait_delivered(second[PULSE_TRIALS - 1], 1000);
    wait_delivered(other[PULSE_TRIALS - 1], 1000);
    for (int n = 0; n < PULSE_TRIALS; n++) begin
      check(!picked[n].delivered, $sformatf("pulse trial %0d: picked frame of VL 104 not flushed", n));
      check(second[n].delivered && other[n].delivered,
            $sformatf("pulse trial %0d: frames behind the picked one not both sent", n));
      check(second[n].departure_ns < other[n].departure_ns,
            $sformatf("pulse trial %0d: frame of VL 105 left port %0d ahead of the older head of VL 104", n,
                      other[n].port));
      if (second[n].delivered && other[n].delivered && second[n].departure_ns < other[n].departure_ns)
        in_order++;
    end
    $display("pulse after pick: %0d of %0d trials kept the head of VL 104 first", in_order, PULSE_TRIALS);
  endtask

  // ==========================================================================
  // Monitoring frame waiting for credit
  // ==========================================================================

  // Runs after regulator, with a status frame every 300 ticks. Credit is
  // withheld from the end of one status frame. The 32 words of credit that
  // the bench grants then cover one more frame of 30 words, and the next one
  // must wait mid-frame.
  task automatic phase_credit_stall();
    int stalled = 0;

    wait_status(1);
    monitor_hold = 1;
    repeat (900) begin
      @(edge_done);
      if (monitor_collecting && monitor_outstanding == 0)
        stalled++;
    end
    monitor_hold = 0;
    wait_status(1);
    $display("credit stall: a status frame waited %0d cycles without credit", stalled);
    check(stalled >= 100, $sformatf("no monitoring frame waited for credit (%0d cycles)", stalled));
  endtask

  // ==========================================================================
  // Schedule entry past the end of the cluster cycle
  // ==========================================================================

  // Runs after tt_timing. Mode 0 gives port 0 an entry in the cluster cycle
  // and a last one at a tick that the cycle never reaches, which is skipped
  // without a diagnostic while the list restarts in the next cycle.
  task automatic phase_late_entry();
    config_record_t records[$];
    frame_item early;
    frame_item late;
    int sent_before;
    int first_cycle;

    add_entry(OTHER, 0, 200, 5);
    add_entry(OTHER, 0, cluster + 200, 6);
    schedule_records(OTHER, records);
    write_records(records);
    early = make_frame(CLASS_TT, 0, 100, 0, 5, 0);
    late = make_frame(CLASS_TT, 0, 100, 0, 6, 0);
    urgent[0].push_back(early);
    urgent[0].push_back(late);
    wait_taken(late);

    // Mode 0 leaves port 0 the only port with a trigger. Counting starts once
    // the last TT frames of mode 1 have left.
    switch_mode(OTHER);
    first_cycle = model.cycle;
    wait_time(first_cycle, 100);
    sent_before = model.delivered_tt;
    wait_time(first_cycle + 3, 100);
    $display("late entry: %0d TT frames sent in three cluster cycles of mode 0", model.delivered_tt - sent_before);
    check(early.delivered, "TT frame of the entry ahead of the late one never left port 0");
    check(model.delivered_tt - sent_before == 3,
          $sformatf("%0d TT frames sent in three cluster cycles with one entry in reach",
                    model.delivered_tt - sent_before));
    check(late.accepted && !late.delivered, "TT frame of the entry past the cluster cycle left port 0");
  endtask

  // ==========================================================================
  // First cycles of mode 1 after reset, and departures beside admissions
  // ==========================================================================

  localparam int START_TRIGGER   = 100;
  localparam int START_LATE_TICK = 9120;
  localparam int START_LEAD      = 500;
  localparam int START_LENGTH    = 800;
  localparam int RACE_PHASE_VL   = 60;
  localparam int RACE_PHASE_BAG  = 1;
  localparam int RACE_FIRST_TICK = 200;
  localparam int RACE_STEP_TICKS = 400;
  localparam int RACE_PER_CYCLE  = 6;
  localparam int RACE_LEAD_TICKS = 80;
  localparam int RACE_OFFSETS    = 18;
  localparam int RACE_LOW_OFFSET = -2;

  frame_item start_late;
  frame_item start_second[PARTITIONS];
  frame_item race_ahead[RACE_OFFSETS];
  frame_item race_behind[RACE_OFFSETS];
  real       start_trigger_ns[3];

  // Runs after sync_carry, which stays in cycle 0 with the reset length of
  // 10000 ticks and no schedule. The phase writes mode 1 and requests it, so
  // the first boundary makes it active. Local port 2 of every partition fires
  // at tick 100 of each cycle, and port 1 six times a cycle for the departure
  // trials.
  task automatic phase_first_cycle();
    config_record_t records[$];

    stop_traffic();
    drain(20000.0);
    check(model.cycle == 0, $sformatf("first_cycle phase starts in cluster cycle %0d", model.cycle));
    watchdog_ns = 300000.0;
    tt_length_min = 64;
    tt_length_max = 64;
    for (int k = 0; k < PARTITIONS; k++) begin
      int port = 3 * k + 2;
      add_entry(WORK, port, START_TRIGGER, 0);
      plan_preempt[port] = 0;
      tt_feed[port] = 1;
      observer[port].keep_log = 1;
    end
    for (int i = 0; i < RACE_PER_CYCLE; i++)
      add_entry(WORK, 1, RACE_FIRST_TICK + RACE_STEP_TICKS * i, i);
    plan_preempt[1] = 0;
    tt_feed[1] = 1;
    plan_vl.push_back(RACE_PHASE_VL);
    plan_vl_partition.push_back(0);
    plan_bag.push_back(RACE_PHASE_BAG);

    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'(cluster)));
    regulator_records(records);
    schedule_records(WORK, records);
    port_records(records);
    write_records(records);
    records.delete();
    records.push_back(record(TARGET_TOP, REG_MODE_REQUEST, 64'(WORK)));
    write_records(records);
    check(model.cycle == 0 && model.tick < START_LATE_TICK,
          $sformatf("mode 1 requested at tick %0d of cycle %0d, after the late frame", model.tick, model.cycle));
    load_slots(WORK);

    fork
      start_frames();
      race_trials();
    join
    wait_time(3, cluster - 200);
    check_start_frames();
    check_race();
  endtask

  // A 1514-octet frame on port 2 arrives 8.8 us before the first boundary, so
  // if it were sent at once it would still be on the wire at the first trigger
  // of mode 1. Until a second boundary has passed, a trigger of the next cycle
  // counts from now, so the frame must also wait for the trigger of cycle 2.
  // So must an 800-octet frame on local port 2 of every partition that
  // arrives 500 ticks before the end of cycle 1, although the reset length
  // of the cycle before would let it run into that trigger.
  task automatic start_frames();
    wait_time(0, START_LATE_TICK);
    start_late = make_frame(CLASS_RC, 2, 1514, rc_vl_base + 2, -1, 0);
    bulk[0].push_back(start_late);
    wait_time(1, 0);
    check(model.active_mode == WORK, "mode 1 not active after the first boundary");
    wait_time(1, START_TRIGGER);
    start_trigger_ns[1] = $realtime;
    wait_time(1, cluster - START_LEAD);
    foreach (start_second[k]) begin
      start_second[k] = make_frame(CLASS_RC, 3 * k + 2, START_LENGTH, rc_vl_base + 2, -1, 0);
      bulk[k].push_back(start_second[k]);
    end
    wait_time(2, START_TRIGGER);
    start_trigger_ns[2] = $realtime;
  endtask

  task automatic check_start_frames();
    int late_burst = find_burst(2, start_late.id, BURST_EXPRESS, 0);
    check(start_late.delivered, "RC frame queued late in cluster cycle 0 on port 2 not sent");
    for (int c = 1; c <= 2; c++) begin
      int trigger_burst = find_tt_burst(2, start_trigger_ns[c]);
      check(trigger_burst >= 0, $sformatf("TT frame of port 2 in cycle %0d not sent within its latency", c));
      check(late_burst > trigger_burst,
            $sformatf("RC frame queued late in cycle 0 left port 2 ahead of the TT frame of cycle %0d", c));
    end
    foreach (start_second[k]) begin
      int port = 3 * k + 2;
      int trigger_burst = find_tt_burst(port, start_trigger_ns[2]);
      int second_burst = find_burst(port, start_second[k].id, BURST_EXPRESS, 0);
      check(start_second[k].delivered, $sformatf("RC frame queued late in cycle 1 on port %0d not sent", port));
      check(trigger_burst >= 0, $sformatf("TT frame of port %0d in cycle 2 not sent within its latency", port));
      check(second_burst > trigger_burst,
            $sformatf("RC frame queued late in cycle 1 left port %0d ahead of the TT frame of cycle 2", port));
    end
  endtask

  // Each trigger of port 1 holds back a frame of VL 60 that arrives 80 ticks
  // ahead of it, which is then picked as the TT frame closes. The next frame
  // of the VL arrives one tick later at each trigger, so that over the trials
  // its admission passes through the cycles in which the departure of the one
  // before is registered and written. Each pair must keep the bag of 1.28 us.
  task automatic race_trials();
    for (int n = 0; n < RACE_OFFSETS; n++) begin
      int cycle_number = 1 + n / RACE_PER_CYCLE;
      int tick = RACE_FIRST_TICK + RACE_STEP_TICKS * (n % RACE_PER_CYCLE);
      wait_time(cycle_number, tick - RACE_LEAD_TICKS);
      race_ahead[n] = make_frame(CLASS_RC, 1, 100, RACE_PHASE_VL, -1, 0);
      bulk[0].push_back(race_ahead[n]);
      wait_time(cycle_number, tick + RACE_LOW_OFFSET + n);
      race_behind[n] = make_frame(CLASS_RC, 1, 60, RACE_PHASE_VL, -1, 0);
      bulk[0].push_back(race_behind[n]);
    end
  endtask

  task automatic check_race();
    int spaced = 0;
    real interval = real'(RACE_PHASE_BAG * REGULATOR_UNIT) * core_period;
    for (int n = 0; n < RACE_OFFSETS; n++) begin
      check_interval(race_ahead[n], race_behind[n], interval);
      if (race_ahead[n].delivered && race_behind[n].delivered &&
          race_behind[n].departure_ns - race_ahead[n].departure_ns >= interval - 1.0)
        spaced++;
    end
    $display("first_cycle: %0d of %0d pairs of VL %0d frames on port 1 at least the bag apart", spaced,
             RACE_OFFSETS, RACE_PHASE_VL);
  endtask
