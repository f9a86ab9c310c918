// ============================================================================
// frame_runs.svh: directed runs on frame storage and line time
// ============================================================================

  // ==========================================================================
  // Two slot replacements while the release walk runs
  // ==========================================================================

  localparam int TAIL_PORT   = 0;
  localparam int TAIL_LONG   = 1284;
  localparam int TAIL_SHORT  = 60;
  localparam int TAIL_FILL   = 448;
  localparam int TAIL_FULL   = 512;
  localparam int TAIL_FIRST  = 2000;
  localparam int TAIL_SECOND = 3200;
  localparam int TAIL_STEP   = 500;
  localparam int TAIL_REFILL = 7000;

  // Every stored frame of the port has been sent, once, with its own octets
  function automatic void check_stored(frame_item items[$], string name);
    foreach (items[i])
      check(items[i].accepted && items[i].delivered,
            $sformatf("%s: %s %s", name, items[i].describe(),
                      items[i].accepted ? "stored but never sent" : "not stored"));
  endfunction

  // A frame of 1,284 octets ends on the first word of its 21st block. It is
  // replaced in slot 0, and the 60-octet frame of slot 1 is replaced 16
  // cycles later, while the 21 blocks are still walked back to the free
  // list. Frames for slots 2 to 7 then take the 42 blocks left. After all
  // triggers have sent them, eight frames of 8 blocks must fit in the 64
  // blocks of the port, which holds only if the free list lost none, and an
  // RC frame after them must find no block left.
  task automatic run_slot_tail();
    frame_item first_long;
    frame_item first_short;
    frame_item held[$];
    frame_item full[$];
    frame_item extra;
    int base;

    cluster = 10000;
    enable_ports(TAIL_PORT, TAIL_PORT, 0, 0);
    add_entry(WORK, TAIL_PORT, TAIL_FIRST, 0);
    for (int s = 1; s < SLOTS; s++)
      add_entry(WORK, TAIL_PORT, TAIL_SECOND + TAIL_STEP * (s - 1), s);
    watchdog_ns = 500000.0;

    bring_up();
    base = model.cycle;

    // Slots 0 and 1 held
    first_long = make_frame(CLASS_TT, TAIL_PORT, TAIL_LONG, 0, 0, 0);
    first_short = make_frame(CLASS_TT, TAIL_PORT, TAIL_SHORT, 0, 1, 0);
    urgent[TAIL_PORT / 3].push_back(first_long);
    urgent[TAIL_PORT / 3].push_back(first_short);
    wait_taken(first_short);
    wait_cycles(20);

    // Both replaced back to back, then the other slots filled
    held.push_back(make_frame(CLASS_TT, TAIL_PORT, TAIL_LONG, 0, 0, 0));
    held.push_back(make_frame(CLASS_TT, TAIL_PORT, TAIL_SHORT, 0, 1, 0));
    for (int s = 2; s < SLOTS; s++)
      held.push_back(make_frame(CLASS_TT, TAIL_PORT, TAIL_FILL, 0, s, 0));
    foreach (held[i])
      urgent[TAIL_PORT / 3].push_back(held[i]);
    wait_taken(held[1]);
    $display("slot_tail: slot 0 replaced at %0.1f ns, slot 1 at %0.1f ns, %0d cycles later", held[0].last_time,
             held[1].last_time, int'((held[1].last_time - held[0].last_time) / core_period));
    check(held[1].last_time - held[0].last_time <= 21.0 * core_period,
          $sformatf("slot 1 replaced %0.0f ns after slot 0, after the 21-block walk", held[1].last_time -
                    held[0].last_time));
    wait_taken(held[SLOTS - 1]);
    check(model.blocks_used[TAIL_PORT] == BLOCKS_PER_PORT,
          $sformatf("port %0d predicted to hold %0d blocks, not all %0d", TAIL_PORT, model.blocks_used[TAIL_PORT],
                    BLOCKS_PER_PORT));

    // The free list must hold all 64 blocks again
    wait_time(base, TAIL_REFILL);
    check_stored(held, "after two replacements");
    check(model.blocks_used[TAIL_PORT] == 0,
          $sformatf("port %0d predicted to hold %0d blocks after its triggers", TAIL_PORT,
                    model.blocks_used[TAIL_PORT]));
    for (int s = 0; s < SLOTS; s++) begin
      full.push_back(make_frame(CLASS_TT, TAIL_PORT, TAIL_FULL, 0, s, 0));
      urgent[TAIL_PORT / 3].push_back(full[s]);
    end
    wait_taken(full[SLOTS - 1]);

    // With every block held by a TT frame, an RC frame finds none
    wait_cycles(20);
    extra = make_frame(CLASS_RC, TAIL_PORT, TAIL_SHORT, rc_vl_base + TAIL_PORT % 3, -1, 0);
    urgent[TAIL_PORT / 3].push_back(extra);
    wait_time(base + 1, TAIL_REFILL);
    check_stored(full, "64 blocks stored after the replacements");
    check(!extra.accepted && !extra.delivered, "RC frame stored while TT frames held all 64 blocks of the port");
    finish_run(0);
  endtask

  // ==========================================================================
  // Hold write landing at the pick of a frame that must be cut
  // ==========================================================================

  localparam int HOLD_PORT     = 0;
  localparam int HOLD_TRIGGER  = 2050;
  localparam int HOLD_QUEUE    = 500;
  localparam int HOLD_LENGTH   = 1000;
  localparam int HOLD_SWEEP    = 10;
  localparam int HOLD_PICK_LAG = 40;
  localparam int HOLD_RESTORE  = 100;

  // Gap fit picks B when A closes in the egress pipeline, about 40 cycles
  // before A's last octet. The hold write is aimed at that cycle, one cycle
  // further on in each sub-run, over a window that also covers the lag of a
  // real landing behind the bench's estimate.
  task automatic hold_trial(int cycle_number, int offset, output bit express, output bit cut);
    config_record_t records[$];
    frame_item ahead;
    frame_item picked;
    frame_item write;
    real ahead_start;
    real pick_ns;
    real push_ns;
    int  whole;
    int  first;
    int  next;
    string name;

    wait_time(cycle_number, HOLD_RESTORE);
    records.push_back(record(HOLD_PORT / 3, 16'h0800 + HOLD_PORT % 3, 64'h3));
    write = make_management(records);
    urgent[HOLD_PORT / 3].push_back(write);
    wait_taken(write);

    wait_time(cycle_number, HOLD_QUEUE);
    ahead = make_frame(CLASS_RC, HOLD_PORT, HOLD_LENGTH, rc_vl_base + HOLD_PORT % 3, -1, 0);
    picked = make_frame(CLASS_RC, HOLD_PORT, HOLD_LENGTH, rc_vl_base + HOLD_PORT % 3, -1, 0);
    urgent[HOLD_PORT / 3].push_back(ahead);
    urgent[HOLD_PORT / 3].push_back(picked);
    wait_taken(picked);
    while (!ahead.wire_started && model.tick < HOLD_TRIGGER)
      @(edge_done);
    check(ahead.wire_started, $sformatf("frame A of hold sub-run %0d never started", offset));
    ahead_start = observer[HOLD_PORT].burst_start;

    // The record lands LAND_CYCLES after its last word, four words after its tag
    pick_ns = ahead_start + real'(8 + HOLD_LENGTH + 4) * tx_period - HOLD_PICK_LAG * core_period;
    push_ns = pick_ns + real'(offset - LAND_CYCLES - 4) * core_period;
    while ($realtime < push_ns)
      @(edge_done);
    records.delete();
    records.push_back(record(HOLD_PORT / 3, 16'h0800 + HOLD_PORT % 3, 64'h1));
    write = make_management(records);
    urgent[HOLD_PORT / 3].push_back(write);
    while (!picked.delivered && !(model.cycle != cycle_number && model.tick >= HOLD_RESTORE - 10))
      @(edge_done);

    name = $sformatf("frame B (hold write landing %0.0f ns from the estimated pick)",
                     model.preempt_changed_ns[HOLD_PORT] - pick_ns);
    whole = find_burst(HOLD_PORT, picked.id, BURST_EXPRESS, 0);
    first = find_burst(HOLD_PORT, picked.id, BURST_FIRST, 0);
    next = first >= 0 ? find_burst(HOLD_PORT, picked.id, BURST_CONTINUATION, first + 1) : -1;
    express = whole >= 0;
    cut = first >= 0 && next >= 0;
    $display("hold_pick offset %0d: A first octet %0.1f ns, write landed %0.1f ns, B %s", offset, ahead_start,
             model.preempt_changed_ns[HOLD_PORT] - pick_ns,
             express ? "express" : cut ? "preemptable start and continuation" : "not received whole");
    check(ahead.delivered, $sformatf("frame A of hold sub-run %0d not sent", offset));
    check(picked.delivered && (express || cut),
          $sformatf("%s not sent whole as an express frame nor as a preemptable start with continuations", name));

    // Reported once here, so that later frames of the VL are not taken to overtake it
    if (!picked.delivered)
      picked.fate_free = 1;
  endtask

  // Port 0 preempts, with one trigger at tick 2,050 of a 3,000-tick cycle.
  // A and B of 1,000 octets are queued at tick 500, so B, picked while A is
  // on the line, must be cut for the trigger if it is preemptable. Each
  // sub-run sets the port back to preempt at the start of its cycle.
  task automatic run_hold_pick();
    int base;
    int express_count = 0;
    int cut_count = 0;

    cluster = 3000;
    enable_ports(HOLD_PORT, HOLD_PORT, 1, 1);
    add_entry(WORK, HOLD_PORT, HOLD_TRIGGER, 0);
    tt_feed[HOLD_PORT] = 1;
    observer[HOLD_PORT].keep_log = 1;
    watchdog_ns = 200000.0 + real'(2 * HOLD_SWEEP + 3) * cluster * core_period;

    bring_up();
    base = model.cycle;
    for (int offset = -HOLD_SWEEP; offset <= HOLD_SWEEP; offset++) begin
      bit express;
      bit cut;
      hold_trial(base + 1 + offset + HOLD_SWEEP, offset, express, cut);
      express_count += express;
      cut_count += cut;
    end
    $display("hold_pick: B express in %0d and cut in %0d of %0d sub-runs", express_count, cut_count,
             2 * HOLD_SWEEP + 1);
    check(express_count > 0 && cut_count > 0,
          "hold write sweep did not span the pick: B was not seen both express and cut");
    finish_run(0);
  endtask

  // ==========================================================================
  // Transmit reset in mid-frame, then frames on the idle port
  // ==========================================================================

  localparam int  RESET_PORT    = 1;
  localparam int  RESET_TRIGGER = 2500;
  localparam int  RESET_READY   = 1150;
  localparam int  RESET_LATER   = 300;
  localparam real RESET_INTO_NS = 3000.0;

  // The frame is cut by rst_tx_n once it has been on the line for 3 us. The
  // edge falls 2.1 ns off the start, so that it never meets a clock edge.
  task automatic cut_by_reset(frame_item cut, int cycles);
    real started;

    while (!cut.wire_started)
      @(edge_done);
    started = observer[RESET_PORT].burst_start;
    #(started + RESET_INTO_NS + 2.1 - $realtime);
    check(observer[RESET_PORT].in_burst && !cut.delivered,
          $sformatf("frame of %0d octets not on the line when rst_tx_n falls", cut.length));

    rst_tx_n = 0;
    model.transmit_reset($realtime);
    foreach (observer[p]) begin
      observer[p].allow_abort = 1;
      observer[p].require_idle = 1;
    end
    #(real'(cycles) * core_period);
    rst_tx_n = 1;
    model.transmit_release($realtime);
    foreach (observer[p]) begin
      observer[p].require_idle = 0;
      observer[p].restart();
    end
    #(TX_PERIOD);
    foreach (observer[p])
      observer[p].allow_abort = 0;
    $display("tx_reset_line: frame of %0d octets started at %0.1f ns, cut 3 us in by a reset of %0d cycles, %0d bursts cut",
             cut.length, started, cycles, observer[RESET_PORT].aborted);
  endtask

  function automatic void report_sync(frame_item item, string name);
    check(item.delivered && item.clock_checked, $sformatf("%s %s not sent", name, item.describe()));
    if (item.clock_checked)
      $display("tx_reset_line: %s, frame %0d, correction error %0.1f ns", name, item.id, item.clock_error_ns);
  endfunction

  // Local port 1 has one trigger at tick 2,500. The first cut frame is
  // ready at tick 1,150 and ends about 1.1 us ahead of the TT start, where
  // a 600-octet frame stored right after the release fits with 3.8 us to
  // spare. After the second cut, sync frames alone and in a burst must be
  // corrected by their own residence.
  task automatic run_tx_reset_line();
    frame_item cut;
    frame_item idle_frame;
    frame_item single;
    frame_item burst[$];
    frame_item later;
    real ready;
    int base;

    cluster = 3000;
    enable_ports(RESET_PORT, RESET_PORT, 0, 0);
    add_entry(WORK, RESET_PORT, RESET_TRIGGER, 0);
    tt_feed[RESET_PORT] = 1;
    observer[RESET_PORT].keep_log = 1;
    watchdog_ns = 300000.0;
    bring_up();
    base = model.cycle;

    // Long frame cut, then a frame on the idle port
    cut = make_frame(CLASS_RC, RESET_PORT, 1514, rc_vl_base + RESET_PORT % 3, -1, 0);
    wait_time(base, RESET_READY - cut.words.size());
    urgent[RESET_PORT / 3].push_back(cut);
    cut_by_reset(cut, 20);
    idle_frame = make_frame(CLASS_RC, RESET_PORT, 600, rc_vl_base + RESET_PORT % 3, -1, 0);
    urgent[RESET_PORT / 3].push_back(idle_frame);
    wait_delivered(idle_frame, 3000);
    ready = idle_frame.last_time > idle_frame.eligible_ns ? idle_frame.last_time : idle_frame.eligible_ns;
    check(idle_frame.delivered, "frame on the idle port after the transmit reset not sent");
    if (idle_frame.delivered) begin
      $display("tx_reset_line: frame on the idle port starts %0.1f ns after its last word", idle_frame.departure_ns -
               ready);
      check(idle_frame.departure_ns - ready <= RC_START_NS + TX_PERIOD,
            $sformatf("frame on idle port %0d after a transmit reset starts %0.1f ns after its last word, over %0.0f ns",
                      RESET_PORT, idle_frame.departure_ns - ready, RC_START_NS));
    end

    // Shorter frame cut by a long reset, then sync frames
    cut = make_frame(CLASS_RC, RESET_PORT, 1000, rc_vl_base + RESET_PORT % 3, -1, 0);
    wait_time(base + 1, RESET_LATER);
    urgent[RESET_PORT / 3].push_back(cut);
    cut_by_reset(cut, 300);
    wait_cycles(10);
    single = make_frame(CLASS_RC, RESET_PORT, 300, rc_vl_base + RESET_PORT % 3, -1, 1);
    urgent[RESET_PORT / 3].push_back(single);
    wait_delivered(single, 3000);
    report_sync(single, "sync frame alone after the reset");

    for (int i = 0; i < 6; i++)
      burst.push_back(make_frame(CLASS_RC, RESET_PORT, 300 + 100 * (i % 3), rc_vl_base + RESET_PORT % 3, -1,
                                 i != 1 && i != 4));
    foreach (burst[i])
      urgent[RESET_PORT / 3].push_back(burst[i]);
    wait_delivered(burst[5], 6000);
    foreach (burst[i])
      if (burst[i].sync)
        report_sync(burst[i], $sformatf("sync frame %0d of a burst", i));

    wait_cycles(300);
    later = make_frame(CLASS_RC, RESET_PORT, 300, rc_vl_base + RESET_PORT % 3, -1, 1);
    urgent[RESET_PORT / 3].push_back(later);
    wait_delivered(later, 3000);
    report_sync(later, "sync frame after the line idled");
    finish_run(0);
  endtask

  // ==========================================================================
  // Busy port with clk_tx 100 ppm off nominal
  // ==========================================================================

  localparam int  DRIFT_PORT    = 0;
  localparam int  DRIFT_OTHER   = 2;
  localparam int  DRIFT_VL      = 40;
  localparam int  DRIFT_BAG     = 1;
  localparam real DRIFT_PPM     = 100.0;
  localparam real DRIFT_BUSY_NS = 600000.0;
  localparam real ESTIMATE_NS   = 16.0;

  // The first-octet estimate of a frame gives both its departure time
  // (Specification 2.2) and the correction of a sync frame (Specification
  // 2.5), and the stamp it is counted from is exact. The correction error of
  // a sync RC frame is therefore the error of the departure time, which must
  // lie within 16 ns of the first octet.
  task automatic drift_phase(real period, real first_ns, real until_ns, output real worst);
    int checked = 0;
    int checked_other = 0;
    int late_count = 0;
    real first_over = -1.0;
    worst = 0.0;
    foreach (model.by_id[id]) begin
      frame_item item = model.by_id[id];
      real error;
      if (item.kind != CLASS_RC || (item.port != DRIFT_PORT && item.port != DRIFT_OTHER) || !item.sync ||
          !item.clock_checked ||
          item.departure_ns < first_ns || item.departure_ns > until_ns)
        continue;
      error = item.clock_error_ns;
      checked++;
      if (item.port == DRIFT_OTHER)
        checked_other++;
      if ((error < 0.0 ? -error : error) > (worst < 0.0 ? -worst : worst))
        worst = error;
      if (error > ESTIMATE_NS || error < -ESTIMATE_NS) begin
        late_count++;
        if (first_over < 0.0 || item.departure_ns - first_ns < first_over)
          first_over = item.departure_ns - first_ns;
      end
    end
    $display("tx_drift: clk_tx %0.4f ns, %0d sync frames over %0.0f us busy, worst first-octet estimate error %0.1f ns",
             period, checked, (until_ns - first_ns) / 1000.0, worst);
    check(checked - checked_other >= 5 && checked_other >= 5,
          $sformatf("only %0d and %0d sync frames sent on the two ports in the busy run at clk_tx %0.4f ns",
                    checked - checked_other, checked_other, period));
    check(late_count == 0,
          $sformatf("clk_tx %0.4f ns: %0d sync frames with a first-octet estimate, and so a departure time, more than %0.0f ns from the first octet, from %0.1f us into the busy run (worst %0.1f ns)",
                    period, late_count, ESTIMATE_NS, first_over / 1000.0, worst));
  endtask

  // A frame of a bagged VL ends the busy run and a second one waits for its
  // bag on the then idle line, so the pair shows the departure of a frame
  // sent after the whole run (Interface 6.3, spacing at the pins).
  task automatic drift_run(real period);
    frame_item first;
    frame_item second;
    real started;
    real spacing;
    real interval = real'(DRIFT_BAG * REGULATOR_UNIT) * core_period;
    real worst;

    tx_period = period;
    wait_cycles(200);
    started = $realtime;
    feed_rc(DRIFT_PORT, DRIFT_PORT);
    feed_rc(DRIFT_OTHER, DRIFT_OTHER);
    #(DRIFT_BUSY_NS);
    rc_feed[DRIFT_PORT] = 0;
    rc_feed[DRIFT_OTHER] = 0;
    first = make_frame(CLASS_RC, DRIFT_PORT, 300, DRIFT_VL, -1, 0);
    second = make_frame(CLASS_RC, DRIFT_PORT, 300, DRIFT_VL, -1, 0);
    bulk[DRIFT_PORT / 3].push_back(first);
    bulk[DRIFT_PORT / 3].push_back(second);
    wait_delivered(second, 10000);
    drift_phase(period, started, $realtime, worst);

    spacing = second.departure_ns - first.departure_ns;
    check(first.delivered && second.delivered, $sformatf("VL %0d pair at clk_tx %0.4f ns not sent", DRIFT_VL, period));
    if (first.delivered && second.delivered)
      check(spacing >= interval + 50.0,
            $sformatf("clk_tx %0.4f ns: VL %0d frames %0.1f ns apart after a busy run, under the bag of %0.0f ns plus 50 ns",
                      period, DRIFT_VL, spacing, interval));
    $display("tx_drift: clk_tx %0.4f ns, VL %0d pair %0.1f ns apart after the busy run", period, DRIFT_VL, spacing);
    $display("FIGURE tx_drift_estimate_error_%s_ns %0.1f", period > TX_PERIOD ? "slow" : "fast", worst);
  endtask

  // Local ports 0 and 2 have no trigger and send RC frames of 250 to 350
  // octets back to back, about one in ten a sync frame, for 600 us with
  // clk_tx 100 ppm slow, then after an idle pause for 600 us with clk_tx
  // 100 ppm fast. The other ports stay idle.
  task automatic run_tx_drift();
    cluster = 10000;
    rc_depth = 4;
    rc_length_min = 250;
    rc_length_max = 350;
    rc_sync_every = 10;
    enable_ports(DRIFT_PORT, DRIFT_PORT, 0, 0);
    enable_ports(DRIFT_OTHER, DRIFT_OTHER, 0, 0);
    plan_vl.push_back(DRIFT_VL);
    plan_vl_partition.push_back(DRIFT_PORT / 3);
    plan_bag.push_back(DRIFT_BAG);
    watchdog_ns = 200000.0 + 2.0 * DRIFT_BUSY_NS;

    bring_up();
    drift_run(TX_PERIOD * (1.0 + DRIFT_PPM * 1.0e-6));
    drift_run(TX_PERIOD * (1.0 - DRIFT_PPM * 1.0e-6));
    finish_run(0);
  endtask

  // ==========================================================================
  // Transmit reset between a trigger's take and its start strobe
  // ==========================================================================

  localparam int  STROBE_TICK      = 1000;
  localparam int  STROBE_STEP      = 400;
  localparam int  STROBE_PHASES    = 8;
  localparam int  STROBE_SNAPSHOT  = 2300;
  localparam real STROBE_OFFSET_NS = 1.1;

  int        strobe_lost[3] = '{default: 0};
  frame_item strobe_taken[$];

  // Quiet windows, one open per port
  bit        watch_open[3] = '{default: 0};
  real       watch_until[3];
  int        watch_phase[3];
  int        watch_hold[3];
  int        watch_samples[3];
  int        watch_driven[3];
  real       watch_first[3];
  string     watch_octets[3];

  // A port's window runs from the assertion to the earliest TT start of its
  // next trigger, or to the next assertion, and every octet sampled in it
  // with enable, error or data set counts against it
  task automatic watch_strobe_ports();
    forever begin
      @(posedge clk_tx);
      for (int p = 0; p < 3; p++)
        if (watch_open[p] && $realtime < watch_until[p]) begin
          watch_samples[p]++;
          if (tx_enable[p] || tx_error[p] || tx_data[p] != 8'h00) begin
            if (watch_driven[p] == 0)
              watch_first[p] = $realtime;
            if (watch_driven[p] < 12) begin
              if (tx_error[p])
                watch_octets[p] = {watch_octets[p], $sformatf(" E%02h", tx_data[p])};
              else if (tx_enable[p])
                watch_octets[p] = {watch_octets[p], $sformatf(" %02h", tx_data[p])};
              else
                watch_octets[p] = {watch_octets[p], $sformatf(" -%02h", tx_data[p])};
            end
            watch_driven[p]++;
          end
        end
    end
  endtask

  function automatic void close_watch(int port);
    if (!watch_open[port])
      return;
    watch_open[port] = 0;
    check(watch_samples[port] > 0 && watch_driven[port] == 0,
          $sformatf("tx_reset_strobe: port %0d, reset %0d cycles after the trigger edge held %0d: %0d octets sampled from %0.1f ns, ahead of the next TT start:%s",
                    port, watch_phase[port], watch_hold[port], watch_driven[port], watch_first[port],
                    watch_octets[port]));
  endfunction

  function automatic void open_watch(int port, int phase, int hold, real until_ns);
    close_watch(port);
    watch_phase[port] = phase;
    watch_hold[port] = hold;
    watch_until[port] = until_ns;
    watch_samples[port] = 0;
    watch_driven[port] = 0;
    watch_first[port] = 0.0;
    watch_octets[port] = "";
    watch_open[port] = 1;
  endfunction

  // The frame that the trigger takes is dropped by the transmit reset
  // before its last word can enter the pipeline (at least 15 words behind a
  // first grant 2 to 4 cycles after the trigger edge), so the model is told
  // to expect it in dropped instead of tt_sent
  task automatic strobe_case(int cycle_number, int port, int phase, int hold);
    int tick = STROBE_TICK + STROBE_STEP * port;
    frame_item taken = model.slot_item[port][0];
    real trigger_ns;

    check(taken != null, $sformatf("tx_reset_strobe: slot 0 of port %0d empty ahead of cycle %0d", port,
                                   cycle_number));
    wait_time(cycle_number, tick);
    trigger_ns = $realtime;
    check(model.trigger_edges[port].size() > 0 && model.trigger_edges[port][$] == trigger_ns &&
          !model.trigger_empty[port][$],
          $sformatf("tx_reset_strobe: port %0d took no frame at tick %0d of cycle %0d", port, tick, cycle_number));
    #(real'(phase) * core_period + STROBE_OFFSET_NS);

    rst_tx_n = 0;
    model.transmit_reset($realtime);
    open_watch(port, phase, hold, trigger_ns + real'(cluster) * core_period + TT_LATENCY_MIN_NS);
    foreach (observer[p])
      observer[p].require_idle = 1;
    if (taken != null) begin
      int last = model.counters[port][COUNT_TT_SENT].size() - 1;
      check(last >= 0 && model.counters[port][COUNT_TT_SENT][last].earliest >= trigger_ns - 60.0,
            $sformatf("tx_reset_strobe: port %0d trigger at %0.1f ns not counted by the model", port, trigger_ns));
      if (last >= 0)
        model.counters[port][COUNT_TT_SENT].delete(last);
      strobe_taken.push_back(taken);
      model.count_event(port, COUNT_DROPPED, trigger_ns, $realtime + 1000.0, 0);
      taken.drop_certain = 1;
      model.dropped_frames++;
    end
    #(real'(hold) * core_period);

    rst_tx_n = 1;
    model.transmit_release($realtime);
    foreach (observer[p]) begin
      observer[p].require_idle = 0;
      observer[p].restart();
    end
  endtask

  // Counter changes of one cycle between two status frames
  function automatic void check_strobe_counts(int previous[3][4], int cycle_number, bit reset_cycle);
    for (int p = 0; p < 3; p++) begin
      int sent = model.status_values[p][COUNT_TT_SENT] - previous[p][COUNT_TT_SENT];
      int dropped = model.status_values[p][COUNT_DROPPED] - previous[p][COUNT_DROPPED];
      int missed = model.status_values[p][COUNT_TT_MISSED] - previous[p][COUNT_TT_MISSED];
      strobe_lost[p] += dropped;
      check(sent == !reset_cycle && dropped == reset_cycle && missed == 0,
            $sformatf("tx_reset_strobe: port %0d cycle %0d adds tt_sent %0d, dropped %0d and tt_missed %0d, expected %0d, %0d and 0",
                      p, cycle_number, sent, dropped, missed, !reset_cycle, reset_cycle));
    end
  endfunction

  function automatic void strobe_snapshot(ref int values[3][4]);
    for (int p = 0; p < 3; p++)
      for (int c = 0; c < 4; c++)
        values[p][c] = model.status_values[p][c];
  endfunction

  // Local ports 0 to 2 take the frame of slot 0 at ticks 1,000, 1,400 and
  // 1,800. In each of eight cluster cycles rst_tx_n falls 0 to 7 cycles
  // after each trigger edge and is held 1 to 3 cycles, well ahead of the
  // start strobe 10 cycles after the edge. The first and the last cycle
  // send their frames normally.
  task automatic run_tx_reset_strobe();
    int base;
    int previous[3][4];
    frame_item after[3];

    cluster = 3000;
    status_period = 1000;
    tt_length_min = 60;
    tt_length_max = 216;
    enable_ports(0, 2, 0, 0);
    for (int p = 0; p < 3; p++) begin
      add_entry(WORK, p, STROBE_TICK + STROBE_STEP * p, 0);
      tt_feed[p] = 1;
    end
    watchdog_ns = 200000.0 + real'(STROBE_PHASES + 3) * cluster * core_period;

    fork
      watch_strobe_ports();
    join_none
    bring_up();
    base = model.cycle;
    wait_time(base, STROBE_SNAPSHOT);
    wait_status(1);
    strobe_snapshot(previous);

    for (int phase = 0; phase < STROBE_PHASES; phase++) begin
      int cycle_number = base + 1 + phase;
      for (int p = 0; p < 3; p++)
        strobe_case(cycle_number, p, phase, 1 + (phase + p) % 3);
      wait_time(cycle_number, STROBE_SNAPSHOT);
      wait_status(1);
      check_strobe_counts(previous, cycle_number, 1);
      strobe_snapshot(previous);
    end

    // Frames taken after the last release go out
    for (int p = 0; p < 3; p++) begin
      after[p] = model.slot_item[p][0];
      check(after[p] != null, $sformatf("tx_reset_strobe: slot 0 of port %0d empty after the last reset", p));
    end
    wait_time(base + STROBE_PHASES + 1, STROBE_SNAPSHOT);
    wait_status(1);
    check_strobe_counts(previous, base + STROBE_PHASES + 1, 0);
    for (int p = 0; p < 3; p++)
      close_watch(p);
    foreach (strobe_taken[i])
      check(!strobe_taken[i].delivered, $sformatf("tx_reset_strobe: %s sent after its transmit reset",
                                                  strobe_taken[i].describe()));
    check(strobe_taken.size() == 3 * STROBE_PHASES,
          $sformatf("tx_reset_strobe: %0d frames taken ahead of a reset", strobe_taken.size()));
    for (int p = 0; p < 3; p++)
      if (after[p] != null)
        check(after[p].delivered, $sformatf("tx_reset_strobe: %s taken after the resets never sent",
                                            after[p].describe()));
    $display("tx_reset_strobe: cycles %0d to %0d, dropped counted %0d %0d %0d on ports 0 1 2, %0d observer cuts",
             base + 1, base + STROBE_PHASES, strobe_lost[0], strobe_lost[1], strobe_lost[2],
             observer[0].aborted + observer[1].aborted + observer[2].aborted);
    finish_run(1);
  endtask
