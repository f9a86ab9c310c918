// ============================================================================
// egress_scoreboard.svh: predicted time, schedule, queues and monitoring
// ============================================================================

class egress_model;

  // ==========================================================================
  // Configuration state
  // ==========================================================================

  bit [63:0]   schedule[PARTITIONS][2][PORTS_PER_PARTITION][64];
  int          bag[PARTITIONS][256];
  bit          fresh[PARTITIONS][256];
  int          last_unit[PARTITIONS][256];
  bit          vl_uncertain[PARTITIONS][256];
  bit          port_enable[PORTS];
  bit          port_preempt[PORTS];
  bit          preempt_before[PORTS];
  real         preempt_changed_ns[PORTS];
  real         admitted_ns[PARTITIONS][256];
  real         configured_ns[PARTITIONS][256];
  real         departed_ns[PARTITIONS][256];
  bit          departure_known[PARTITIONS][256];
  real         landing_ns;
  int          cluster_length;
  int          next_cluster_length;
  real         cluster_changed_ns;
  int          status_period;
  int          active_mode;
  int          pending_mode;
  bit          switch_pending;
  int          switch_cycle;
  bit          request_waiting;
  int          waiting_mode;

  // ==========================================================================
  // Time base and sequencers
  // ==========================================================================

  real         core_period_ns;
  bit          time_valid;
  longint      edge_count;
  longint      release_edge;
  int          cycle;
  int          tick;
  int          correction;
  longint      last_double_edge;
  real         time_uncertain_until;
  real         time_tolerance_ns;
  real         regulator_origin_ns;
  int          sequence_index[PORTS];
  bit          sequence_done[PORTS];
  int          armed_cycle[PORTS];
  bit          start_open[PORTS];
  int          start_open_cycle[PORTS];

  // ==========================================================================
  // Frames in the design
  // ==========================================================================

  frame_item   slot_item[PORTS][SLOTS];
  frame_item   tt_in_flight[QUEUE_PORTS][$];
  frame_item   rc_queue[QUEUE_PORTS][$];
  frame_item   by_id[int unsigned];
  int          blocks_used[PORTS];
  real         rc_end_ns[QUEUE_PORTS][$];
  int          rc_end_blocks[QUEUE_PORTS][$];
  int          fired_port[$];
  int          fired_slot[$];
  real         empty_trigger_ns[QUEUE_PORTS][$];
  real         trigger_edges[QUEUE_PORTS][$];
  bit          trigger_empty[QUEUE_PORTS][$];
  real         tx_reset_start;
  real         tx_reset_end;
  bit          tx_in_reset;
  bit          drops_uncertain;
  bit          port_walked;

  // ==========================================================================
  // Expected monitoring
  // ==========================================================================

  expected_event events[$];
  int            received_code[$];
  int            received_source[$];
  int            received_detail[$];
  real           received_ns[$];
  counter_event  counters[QUEUE_PORTS][4][$];
  int            monitor_sequence;
  int            status_frames;
  int            diagnostic_frames;
  int            status_values[PORTS][4];
  real         last_status_ns;

  // Status frames are checked a while after they arrive, once the model has
  // seen every frame whose tag came before them.
  real         status_pending_ns[$];
  int          status_pending_value[$];
  real         status_delay_ns = 6000.0;

  // ==========================================================================
  // Figures
  // ==========================================================================

  real         latencies[QUEUE_PORTS][$];
  int          delivered_tt;
  int          delivered_rc;
  int          dropped_frames;
  int          overtakes;
  int          sync_checked;
  bit          verbose;

  function new(real period_ns);
    core_period_ns = period_ns;
    foreach (bag[k, v]) begin
      bag[k][v] = 0;
      fresh[k][v] = 1;
      last_unit[k][v] = 0;
      vl_uncertain[k][v] = 1;
      admitted_ns[k][v] = -1.0e9;
      configured_ns[k][v] = -1.0e9;
    end
    reset_registers();
    monitor_sequence = 255;
  endfunction

  function void reset_registers();
    foreach (port_enable[p]) begin
      port_enable[p] = 0;
      port_preempt[p] = 0;
      preempt_changed_ns[p] = -1.0e9;
      sequence_index[p] = 0;
      sequence_done[p] = 0;
      armed_cycle[p] = 0;
      start_open[p] = 0;
    end
    cluster_length = DEFAULT_CLUSTER;
    next_cluster_length = DEFAULT_CLUSTER;
    status_period = 0;
    active_mode = 0;
    pending_mode = 0;
    switch_pending = 0;
    request_waiting = 0;
    correction = 0;
    last_double_edge = -longint'(SLEW_SPACING_CYCLES);
    time_valid = 0;
  endfunction

  // ==========================================================================
  // Time
  // ==========================================================================

  // Edge at which rst_core_n is first sampled high
  function void core_release(longint edge_index);
    release_edge = edge_index;
  endfunction

  function real trigger_tolerance(real now_ns);
    return (now_ns <= time_uncertain_until) ? time_tolerance_ns : 0.0;
  endfunction

  // Called at every clk_core edge; advances global time as the top must
  function void core_edge(real now_ns);
    int step;
    edge_count++;
    if (!time_valid) begin
      if (release_edge > 0 && edge_count == release_edge + 2) begin
        time_valid = 1;
        cycle = 0;
        tick = 0;
        regulator_origin_ns = now_ns;
        foreach (armed_cycle[p])
          restart_sequence(p);
        evaluate_triggers(now_ns);
      end
      return;
    end

    // A positive correction doubles one increment in 256 cycles at most
    step = 1;
    if (correction > 0 && tick + 2 < cluster_length && edge_count - last_double_edge >= SLEW_SPACING_CYCLES) begin
      step = 2;
      correction--;
      last_double_edge = edge_count;
    end else if (correction < 0) begin
      step = 0;
      correction++;
    end
    tick += step;
    if (tick >= cluster_length) begin
      tick -= cluster_length;
      cycle = (cycle + 1) & 8'hFF;
      if (cluster_length != next_cluster_length)
        cluster_changed_ns = now_ns;
      cluster_length = next_cluster_length;
      cluster_boundary(now_ns);
    end
    evaluate_triggers(now_ns);
    check_status(now_ns);
  endfunction

  function void cluster_boundary(real now_ns);
    expected_event expected;
    if (switch_pending)
      port_walked = 1;
    if (switch_pending && cycle == switch_cycle) begin
      active_mode = pending_mode;
      switch_pending = 0;
      expected = expect_event(CODE_MODE_SWITCHED, 8'hFF, active_mode, now_ns - 100.0, now_ns + 400.0);
    end
    if (request_waiting) begin
      request_waiting = 0;
      switch_pending = 1;
      pending_mode = waiting_mode;
      switch_cycle = (cycle + 1) & 8'hFF;
    end
    foreach (armed_cycle[p]) begin
      restart_sequence(p);
      if (start_open[p] && cycle == ((start_open_cycle[p] + 2) & 8'hFF))
        start_open[p] = 0;
    end
  endfunction

  function void restart_sequence(int port);
    sequence_index[port] = 0;
    sequence_done[port] = 0;
    armed_cycle[port] = cycle;
  endfunction

  function void evaluate_triggers(real now_ns);
    for (int p = 0; p < PORTS; p++) begin
      bit [63:0] entry;
      if (!port_enable[p] || sequence_done[p] || armed_cycle[p] != cycle)
        continue;
      entry = schedule[p / 3][active_mode][p % 3][sequence_index[p]];
      if (!entry[63]) begin
        sequence_done[p] = 1;
        continue;
      end
      if (tick >= entry[61:42]) begin
        fire(p, entry[41:39], (active_mode << 9) | (sequence_index[p] << 3) | entry[41:39], now_ns);
        if (entry[62] || sequence_index[p] == 63)
          sequence_done[p] = 1;
        else
          sequence_index[p]++;
      end
    end
  endfunction

  function void fire(int port, int slot, int detail, real now_ns);
    frame_item item = slot_item[port][slot];
    real tolerance = trigger_tolerance(now_ns);
    bit reset_window = tx_in_reset || (now_ns >= tx_reset_start - 40.0 && now_ns <= tx_reset_end + 200.0);
    expected_event expected;
    fired_port.push_back(port);
    fired_slot.push_back(slot);
    trigger_edges[port].push_back(now_ns);
    trigger_empty[port].push_back(item == null || reset_window);
    if (reset_window) begin
      // A trigger in transmit reset counts as missed; near its edges either outcome is allowed.
      bit within_reset = tx_in_reset && now_ns > tx_reset_start + 100.0;
      if (item != null) begin
        expected = expect_event(CODE_TT_REPLACED, port, slot, now_ns, now_ns + 40000.0);
        expected.optional = 1;
        item.fate_free = 1;
        item.trigger_ns = now_ns;
        item.trigger_tolerance_ns = tolerance;
        tt_in_flight[port].push_back(item);
        slot_item[port][slot] = null;
      end
      expected = expect_event(CODE_TT_MISSING, port, detail, now_ns - 50.0, now_ns + 300.0);
      expected.optional = !within_reset;
      count_event(port, COUNT_TT_MISSED, now_ns - tolerance - 50.0, now_ns + tolerance + 300.0, !within_reset);
      count_event(port, COUNT_TT_SENT, now_ns - tolerance - 50.0, now_ns + tolerance + 300.0, 1);
      return;
    end
    // A port whose start is open fires its first cycle's entries then or a
    // cluster cycle later, so an empty slot in either cycle proves nothing
    if (item == null) begin
      bit open = start_open[port] && (cycle == start_open_cycle[port] ||
                                      cycle == ((start_open_cycle[port] + 1) & 8'hFF));
      if (tolerance == 0.0 && !open)
        empty_trigger_ns[port].push_back(now_ns);
      expected = expect_event(CODE_TT_MISSING, port, detail, now_ns - tolerance - 50.0,
                              now_ns + tolerance + 300.0 + (open ? real'(cluster_length) * core_period_ns : 0.0));
      expected.optional = open;
      count_event(port, COUNT_TT_MISSED, now_ns - tolerance - 50.0, now_ns + tolerance + 300.0, open);
      return;
    end
    item.trigger_ns = now_ns;
    item.trigger_later_ns = 0.0;
    if (start_open[port] && cycle == start_open_cycle[port])
      item.trigger_later_ns = now_ns + real'(cluster_length) * core_period_ns;
    item.trigger_tolerance_ns = tolerance;
    item.trigger_entry = longint'(cycle) * cluster_length + schedule[port / 3][active_mode][port % 3][detail[8:3]][61:42];
    tt_in_flight[port].push_back(item);
    slot_item[port][slot] = null;
    // The frame counts once its last word enters the pipeline, which the port
    // FIFO's credit holds back until the frame is nearly on the wire.
    count_event(port, COUNT_TT_SENT, now_ns - tolerance - 50.0,
                now_ns + tolerance + 300.0 + real'(item.length) * OCTET_NS +
                (item.trigger_later_ns > 0.0 ? real'(cluster_length) * core_period_ns : 0.0), 0);
  endfunction

  // A trigger whose slot is empty still holds its TT start. An octet sampled
  // later than 36 ns after the trigger edge leaves no 12-octet gap ahead of a
  // start at 140 ns, so none may be sampled from 60 ns up to that start.
  function void check_quiet(int port, bit enable, real now_ns);
    while (empty_trigger_ns[port].size() > 0 &&
           empty_trigger_ns[port][0] + TT_LATENCY_MAX_CYCLES * core_period_ns < now_ns)
      void'(empty_trigger_ns[port].pop_front());
    foreach (empty_trigger_ns[port][i])
      if (enable && now_ns > empty_trigger_ns[port][i] + QUIET_START_NS)
        fail($sformatf("port %0d sends at %0.1f ns, inside the TT start of its empty trigger at %0.1f ns",
                       port, now_ns, empty_trigger_ns[port][i]));
  endfunction

  // Global time as {cycle, tick} for comparing monitoring time stamps
  function longint linear_time();
    return longint'(cycle) * cluster_length + tick;
  endfunction

  // ==========================================================================
  // Configuration writes, applied when they land
  // ==========================================================================

  // Returns the refusal detail, or 0 for a write that is carried out
  function int configure(int opcode, int target, int address, bit [63:0] data, real now_ns);
    int detail = 0;
    landing_ns = now_ns;
    if (opcode != 1 || target > TARGET_TOP)
      detail = REFUSED_UNKNOWN;
    else if (target == TARGET_TOP)
      detail = configure_top(address, data, now_ns);
    else
      detail = configure_partition(target, address, data);
    return detail;
  endfunction

  function int configure_top(int address, bit [63:0] data, real now_ns);
    case (address)
      REG_CLUSTER_LENGTH: begin
        if (data[19:0] < 64)
          return REFUSED_SHORT_CLUSTER;
        next_cluster_length = data[19:0];
      end
      // A new correction replaces what remains of the last one
      REG_CORRECTION: correction = int'($signed(data[15:0]));
      REG_MODE_REQUEST: begin
        if (switch_pending || request_waiting)
          return REFUSED_MODE_PENDING;
        if (data[0] == active_mode)
          return 0;
        if (tick < cluster_length - MODE_CUTOFF_TICKS) begin
          switch_pending = 1;
          pending_mode = data[0];
          switch_cycle = (cycle + 1) & 8'hFF;
        end else begin
          request_waiting = 1;
          waiting_mode = data[0];
        end
      end
      REG_STATUS_PERIOD: status_period = data[19:0];
      default: return REFUSED_UNKNOWN;
    endcase
    return 0;
  endfunction

  function int configure_partition(int partition, int address, bit [63:0] data);
    int mode;
    int port;
    if (address < 16'h0200) begin
      mode = address[8];
      port = address[7:6];
      if (port == 3)
        return REFUSED_UNKNOWN;
      if (mode == active_mode)
        return REFUSED_ACTIVE_HALF;
      if (switch_pending && mode == pending_mode)
        return REFUSED_PENDING_HALF;
      schedule[partition][mode][port][address[5:0]] = data;
      return 0;
    end
    // The bench knows landing and admission times only to a few cycles, so
    // a write close to an admission of its VL leaves their order open.
    if (address >= 16'h0400 && address < 16'h0500) begin
      bag[partition][address[7:0]] = data[10:0];
      fresh[partition][address[7:0]] = 1;
      departure_known[partition][address[7:0]] = 0;
      for (int p = 3 * partition; p < 3 * partition + 3; p++)
        foreach (rc_queue[p][i])
          if (rc_queue[p][i].vl == address[7:0])
            rc_queue[p][i].spacing_known = 0;
      vl_uncertain[partition][address[7:0]] = landing_ns - admitted_ns[partition][address[7:0]] < ORDER_WINDOW_NS;
      configured_ns[partition][address[7:0]] = landing_ns;
      return 0;
    end
    if (address >= 16'h0800 && address <= 16'h0802) begin
      port = partition * 3 + address[1:0];
      // An enable of a disabled port arms index 0 for the next cluster
      // cycle. One that lands in the last cycles before a boundary may start
      // the port a cycle later instead. That holds at a switch as well,
      // because a real landing behind the estimate can fall in the first
      // cycle of the new mode.
      if (data[0] && !port_enable[port]) begin
        sequence_index[port] = 0;
        sequence_done[port] = 0;
        armed_cycle[port] = (cycle + 1) & 8'hFF;
        start_open[port] = tick >= cluster_length - ENABLE_ARM_CYCLES - ENABLE_LAND_LAG;
        start_open_cycle[port] = (cycle + 1) & 8'hFF;
      end
      if (data[1] != port_preempt[port]) begin
        preempt_before[port] = port_preempt[port];
        preempt_changed_ns[port] = landing_ns;
      end
      port_enable[port] = data[0];
      port_preempt[port] = data[1];
      return 0;
    end
    return REFUSED_UNKNOWN;
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================

  // Called when the frame's last word has been taken by the design
  function void frame_arrived(frame_item item, real now_ns);
    int partition = item.port / 3;
    by_id[item.id] = item;
    item.blocks = frame_blocks(item.length);
    if (item.kind == CLASS_TT) begin
      if (!port_enable[item.port]) begin
        drop(item, now_ns, 0);
        return;
      end
      if (slot_item[item.port][item.slot] != null) begin
        frame_item old = slot_item[item.port][item.slot];
        void'(expect_event(CODE_TT_REPLACED, item.port, item.slot, now_ns - 50.0, now_ns + 500.0));
        old.drop_certain = 1;
        blocks_used[item.port] -= old.blocks;
      end
      if (free_blocks(item.port, now_ns) < item.blocks && !drops_uncertain) begin
        drop(item, now_ns, 0);
        return;
      end
      if (BLOCKS_PER_PORT - blocks_used[item.port] < item.blocks) begin
        item.drop_possible = 1;
        count_event(item.port, COUNT_DROPPED, item.tag_time, now_ns + 1000.0, 1);
      end
      blocks_used[item.port] += item.blocks;
      slot_item[item.port][item.slot] = item;
      item.accepted = 1;
      return;
    end

    if (item.kind == CLASS_RC) begin
      int free_pessimistic;
      int free_optimistic;
      int held_most;
      int held_least;
      int queued = rc_queue[item.port].size();
      int now_unit;
      int eligible_unit;
      if (!port_enable[item.port]) begin
        drop(item, now_ns, 0);
        return;
      end

      // The descriptor is taken at the tag, and the blocks word by word up
      // to the limit of the port's RC frames. Blocks that other frames free
      // during the write count only against a drop that is certain.
      held_most = rc_blocks_held(item.port, item.tag_time, 0, now_ns);
      held_least = rc_blocks_held(item.port, item.tag_time, 1, now_ns);
      free_pessimistic = BLOCKS_PER_PORT - blocks_used[item.port] - rc_blocks_freed(item.port, item.tag_time);
      free_optimistic = free_blocks(item.port, now_ns);
      if (held_least + item.blocks > RC_BLOCK_LIMIT || free_optimistic < item.blocks ||
          queued >= QUEUE_DEPTH_MAX) begin
        drop(item, now_ns, 0);
        return;
      end
      if (held_most + item.blocks > RC_BLOCK_LIMIT || free_pessimistic < item.blocks ||
          queued >= QUEUE_DEPTH_MIN) begin
        item.drop_possible = 1;
        count_event(item.port, COUNT_DROPPED, item.tag_time, now_ns + 1000.0, 1);
      end

      if (now_ns - configured_ns[partition][item.vl] < ORDER_WINDOW_NS)
        vl_uncertain[partition][item.vl] = 1;
      admitted_ns[partition][item.vl] = now_ns;
      now_unit = int'($floor((now_ns - regulator_origin_ns) / (REGULATOR_UNIT * core_period_ns)));

      // A scrub rewrites a last time lying 2^17 steps or more back as
      // exactly 2^17 steps back, further than any bag, and leaves fresh
      // clear. After a long silence a frame is therefore eligible at its
      // admission, gets no restart flag and still takes the bound of a frame
      // of its VL queued ahead.
      if (fresh[partition][item.vl])
        eligible_unit = now_unit;
      else
        eligible_unit = (now_unit > last_unit[partition][item.vl] + bag[partition][item.vl]) ?
                        now_unit : last_unit[partition][item.vl] + bag[partition][item.vl];
      item.eligible_ns = regulator_origin_ns + real'(eligible_unit) * REGULATOR_UNIT * core_period_ns;
      if (vl_uncertain[partition][item.vl])
        item.eligible_ns = 0.0;
      if (!item.drop_possible) begin
        fresh[partition][item.vl] = 0;
        last_unit[partition][item.vl] = eligible_unit;
      end else begin
        vl_uncertain[partition][item.vl] = 1;
      end
      item.spacing_known = departure_known[partition][item.vl] && !queued_of_vl(partition, item.vl);
      item.spacing_ns = departed_ns[partition][item.vl] + real'(bag[partition][item.vl]) * unit_ns();
      blocks_used[item.port] += item.blocks;
      rc_queue[item.port].push_back(item);
      item.accepted = 1;
      return;
    end
  endfunction

  function real unit_ns();
    return REGULATOR_UNIT * core_period_ns;
  endfunction

  function bit queued_of_vl(int partition, int vl);
    for (int p = 3 * partition; p < 3 * partition + 3; p++)
      foreach (rc_queue[p][i])
        if (rc_queue[p][i].vl == vl && !rc_queue[p][i].fate_free)
          return 1;
    return 0;
  endfunction

  // Blocks of a frame on the wire, in the port FIFO or next in line may
  // already be free, and a frame that may have been dropped may hold none,
  // so only a drop that holds without them is certain.
  function bit blocks_maybe_free(int port, int index, int next);
    frame_item item = rc_queue[port][index];
    return item.wire_started || item.fate_free || item.drop_possible || index == next;
  endfunction

  function int free_blocks(int port, real now_ns);
    int result = BLOCKS_PER_PORT - blocks_used[port];
    int next = first_eligible(port, now_ns);
    foreach (rc_queue[port][i])
      if (blocks_maybe_free(port, i, next))
        result += rc_queue[port][i].blocks;
    foreach (tt_in_flight[port][i])
      result += tt_in_flight[port][i].blocks;
    return result;
  endfunction

  // Blocks held by the port's RC frames during a write that began at the
  // given tag: at most those of every queued frame and of every frame sent
  // since, at least those of the queued frames that cannot have been read.
  function int rc_blocks_held(int port, real since_ns, bit least, real now_ns);
    int result = 0;
    int next = first_eligible(port, now_ns);
    foreach (rc_queue[port][i])
      if (!least || !blocks_maybe_free(port, i, next))
        result += rc_queue[port][i].blocks;
    if (!least)
      result += rc_blocks_freed(port, since_ns);
    return result;
  endfunction

  // A sent frame's blocks are freed before its last octet leaves
  function int rc_blocks_freed(int port, real since_ns);
    int result = 0;
    foreach (rc_end_ns[port][i])
      if (rc_end_ns[port][i] > since_ns)
        result += rc_end_blocks[port][i];
    return result;
  endfunction

  // Only the oldest waiting frame of a VL is a candidate
  function int first_eligible(int port, real now_ns);
    foreach (rc_queue[port][i]) begin
      frame_item item = rc_queue[port][i];
      bit behind = 0;
      for (int j = 0; j < i; j++)
        if (rc_queue[port][j].vl == item.vl && !rc_queue[port][j].wire_started)
          behind = 1;
      if (!item.wire_started && !behind && item.eligible_ns <= now_ns &&
          (!item.spacing_known || item.spacing_ns <= now_ns))
        return i;
    end
    return -1;
  endfunction

  // Lengths of the candidates that gap fit may pick, oldest first
  function void eligible_lengths(int port, real now_ns, ref int lengths[$]);
    lengths.delete();
    foreach (rc_queue[port][i]) begin
      frame_item item = rc_queue[port][i];
      bit behind = 0;
      for (int j = 0; j < i; j++)
        if (rc_queue[port][j].vl == item.vl && !rc_queue[port][j].wire_started)
          behind = 1;
      if (!item.wire_started && !behind && item.eligible_ns <= now_ns &&
          (!item.spacing_known || item.spacing_ns <= now_ns))
        lengths.push_back(item.length);
    end
  endfunction

  // Trigger edge of the TT frame that starts at the given time, if any
  function real tt_start_trigger(int port, real start_ns);
    foreach (trigger_edges[port][i])
      if (!trigger_empty[port][i] && start_ns >= trigger_edges[port][i] + TT_LATENCY_MIN_NS - 1.0 &&
          start_ns <= trigger_edges[port][i] + TT_LATENCY_MAX_CYCLES * core_period_ns + 1.0)
        return trigger_edges[port][i];
    return -1.0;
  endfunction

  // Trigger edge of an empty slot whose planned TT start lies in the interval
  function real empty_tt_start(int port, real after_ns, real until_ns);
    foreach (trigger_edges[port][i])
      if (trigger_empty[port][i] && trigger_edges[port][i] + PLANNED_TT_START_NS > after_ns &&
          trigger_edges[port][i] + PLANNED_TT_START_NS <= until_ns)
        return trigger_edges[port][i];
    return -1.0;
  endfunction

  function void drop(frame_item item, real now_ns, bit optional);
    if (drops_uncertain) begin
      item.drop_possible = 1;
      count_event(item.port, COUNT_DROPPED, item.tag_time, now_ns + 1000.0, 1);
      if (item.kind == CLASS_RC) begin
        blocks_used[item.port] += item.blocks;
        rc_queue[item.port].push_back(item);
      end
      return;
    end
    item.drop_certain = 1;
    dropped_frames++;
    if (verbose)
      $display("[%0.1f] %s predicted dropped: %0d blocks used, %0d free at best, %0d queued", now_ns,
               item.describe(), blocks_used[item.port], free_blocks(item.port, now_ns), rc_queue[item.port].size());
    count_event(item.port, COUNT_DROPPED, item.tag_time, now_ns + 1000.0, optional);
  endfunction

  // Frame that fails a legality check: dropped and reported, not counted
  function void bad_frame(int source, int reason, real tag_ns, real now_ns);
    void'(expect_event(CODE_BAD_FRAME, source, reason, tag_ns - 200.0, now_ns + 2000.0));
  endfunction

  // ==========================================================================
  // Frames leaving the ports
  // ==========================================================================

  function void collect(egress_port_observer observer);
    observed_frame frame;
    int unsigned id;
    while (observer.started.size() > 0) begin
      id = observer.started.pop_front();
      if (by_id.exists(id))
        by_id[id].wire_started = 1;
    end
    while (observer.done.size() > 0) begin
      frame = observer.done.pop_front();
      if (verbose)
        $display("[%0.1f] port %0d frame of %0d octets, id %0d", $realtime, frame.port, frame.octets.size(),
                 frame.octets.size() >= 18 ? {frame.octets[14], frame.octets[15], frame.octets[16],
                                              frame.octets[17]} : 0);
      frame_observed(frame);
    end
  endfunction

  function void frame_observed(observed_frame frame);
    int unsigned id;
    frame_item item;
    if (frame.octets.size() < 18) begin
      fail($sformatf("port %0d sent a frame of %0d octets", frame.port, frame.octets.size()));
      return;
    end
    id = {frame.octets[14], frame.octets[15], frame.octets[16], frame.octets[17]};
    if (!by_id.exists(id)) begin
      fail($sformatf("port %0d sent an unknown frame (id %0d, %0d octets)", frame.port, id,
                     frame.octets.size()));
      return;
    end
    item = by_id[id];
    if (item.delivered) begin
      fail($sformatf("%s sent twice", item.describe()));
      return;
    end
    item.delivered = 1;
    item.departure_ns = frame.first_octet_ns;
    if (item.sync)
      sync_checked++;
    check(frame.port == item.port, $sformatf("%s left on port %0d", item.describe(), frame.port));
    check_content(item, frame);
    if (item.drop_certain && !item.fate_free) begin
      fail($sformatf("%s was sent but should have been dropped", item.describe()));
      return;
    end
    if (item.kind == CLASS_TT)
      tt_observed(item, frame);
    else
      rc_observed(item, frame);
  endfunction

  function void check_content(frame_item item, observed_frame frame);
    int mismatches = 0;
    if (frame.octets.size() != item.length) begin
      fail($sformatf("%s left with %0d octets", item.describe(), frame.octets.size()));
      return;
    end
    foreach (item.octets[i]) begin
      if (item.sync && i >= 30 && i <= 37)
        continue;
      if (frame.octets[i] != item.octets[i])
        mismatches++;
    end
    check(mismatches == 0, $sformatf("%s has %0d wrong octets", item.describe(), mismatches));
    if (item.sync) begin
      longint unsigned clock_out = 0;
      real residence_ns;
      real added_ns;
      for (int i = 30; i <= 37; i++)
        clock_out = (clock_out << 8) | frame.octets[i];
      residence_ns = frame.first_octet_ns - item.tag_time;
      added_ns = real'(longint'(clock_out - item.clock_in)) / 65536.0;
      item.clock_error_ns = added_ns - residence_ns;
      item.clock_checked = 1;
      check(added_ns - residence_ns <= RESIDENCE_TOLERANCE && residence_ns - added_ns <= RESIDENCE_TOLERANCE,
            $sformatf("%s correction %0.1f ns for a residence of %0.1f ns", item.describe(), added_ns,
                      residence_ns));
    end
  endfunction

  function void tt_observed(frame_item item, observed_frame frame);
    int position = -1;
    real latency;
    foreach (tt_in_flight[item.port][i])
      if (tt_in_flight[item.port][i] == item)
        position = i;
    if (position < 0) begin
      check(item.fate_free, $sformatf("%s sent without its trigger", item.describe()));
      return;
    end
    tt_in_flight[item.port].delete(position);
    blocks_used[item.port] -= item.blocks;
    check(!frame.preemptable, $sformatf("%s sent as a preemptable frame", item.describe()));
    delivered_tt++;
    latency = frame.first_octet_ns - item.trigger_ns;
    if (item.trigger_later_ns > 0.0 && frame.first_octet_ns > item.trigger_later_ns)
      latency = frame.first_octet_ns - item.trigger_later_ns;
    if (item.trigger_tolerance_ns == 0.0 && !item.fate_free)
      latencies[item.port].push_back(latency);
    check(latency >= TT_LATENCY_MIN_NS - item.trigger_tolerance_ns &&
          latency <= TT_LATENCY_MAX_CYCLES * core_period_ns + item.trigger_tolerance_ns,
          $sformatf("%s latency %0.1f ns from its trigger", item.describe(), latency));
  endfunction

  function void rc_observed(frame_item item, observed_frame frame);
    int position = -1;
    foreach (rc_queue[item.port][i])
      if (rc_queue[item.port][i] == item)
        position = i;
    if (position < 0) begin
      check(item.fate_free, $sformatf("%s sent but never queued", item.describe()));
      return;
    end
    for (int i = 0; i < position; i++) begin
      frame_item earlier = rc_queue[item.port][i];
      if (earlier.vl == item.vl && !earlier.drop_possible && !earlier.fate_free)
        fail($sformatf("%s overtook %s of its own VL", item.describe(), earlier.describe()));
      else if (earlier.eligible_ns + 2.0 * REGULATOR_UNIT * core_period_ns < frame.first_octet_ns)
        overtakes++;
    end
    rc_queue[item.port].delete(position);
    rc_departed(item, frame.first_octet_ns);
    blocks_used[item.port] -= item.blocks;
    while (rc_end_ns[item.port].size() > 0 && rc_end_ns[item.port][0] < frame.end_ns - 100000.0) begin
      void'(rc_end_ns[item.port].pop_front());
      void'(rc_end_blocks[item.port].pop_front());
    end
    rc_end_ns[item.port].push_back(frame.end_ns);
    rc_end_blocks[item.port].push_back(item.blocks);
    delivered_rc++;
    item.fragments = frame.fragments;
    count_event(item.port, COUNT_RC_SENT, frame.first_octet_ns - 2000.0, frame.end_ns + 200.0,
                item.fate_free);
    check(frame.preemptable == mode_at(item.port, frame.first_octet_ns) ||
          frame.preemptable == mode_at(item.port, frame.first_octet_ns + MODE_WINDOW_NS),
          $sformatf("%s sent as %s on a %s port", item.describe(),
                    frame.preemptable ? "preemptable" : "express",
                    port_preempt[item.port] ? "preempting" : "holding"));
    check(frame.first_octet_ns >= item.eligible_ns - 1.0,
          $sformatf("%s left at %0.0f ns before its eligible time %0.0f ns (last word %0.0f ns)",
                    item.describe(), frame.first_octet_ns, item.eligible_ns, item.last_time));
  endfunction

  // First octets of one VL lie at least its bag apart, counted from the
  // departure of the previous frame, unless a bag write restarted the VL.
  function void rc_departed(frame_item item, real first_octet_ns);
    int partition = item.port / 3;
    real interval = real'(bag[partition][item.vl]) * unit_ns();
    if (item.spacing_known && !vl_uncertain[partition][item.vl] && !item.fate_free)
      check(first_octet_ns >= item.spacing_ns - 1.0,
            $sformatf("%s left %0.0f ns after the previous frame of its VL, bag %0.0f ns", item.describe(),
                      first_octet_ns - (item.spacing_ns - interval), interval));
    departed_ns[partition][item.vl] = first_octet_ns;
    departure_known[partition][item.vl] = !item.fate_free;
    for (int p = 3 * partition; p < 3 * partition + 3; p++)
      foreach (rc_queue[p][i])
        if (rc_queue[p][i].vl == item.vl) begin
          rc_queue[p][i].spacing_known = departure_known[partition][item.vl];
          rc_queue[p][i].spacing_ns = first_octet_ns + interval;
          return;
        end
  endfunction

  // A frame keeps the mode its port had when it started. The mode is taken
  // when gap fit picks the frame, up to MODE_WINDOW_NS before its preamble.
  function bit mode_at(int port, real start_ns);
    if (start_ns - MODE_WINDOW_NS < preempt_changed_ns[port])
      return preempt_before[port];
    return port_preempt[port];
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function void core_reset(real now_ns);
    check_status(-1.0);
    foreach (events[i])
      if (!events[i].matched)
        events[i].optional = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLOTS; s++)
        if (slot_item[p][s] != null) begin
          slot_item[p][s].fate_free = 1;
          slot_item[p][s] = null;
        end
      foreach (tt_in_flight[p][i])
        tt_in_flight[p][i].fate_free = 1;
      foreach (rc_queue[p][i])
        rc_queue[p][i].fate_free = 1;
      tt_in_flight[p].delete();
      rc_queue[p].delete();
      rc_end_ns[p].delete();
      rc_end_blocks[p].delete();
      empty_trigger_ns[p].delete();
      blocks_used[p] = 0;
      for (int c = 0; c < 4; c++)
        counters[p][c].delete();
    end
    foreach (vl_uncertain[k, v]) begin
      vl_uncertain[k][v] = 1;
      departure_known[k][v] = 0;
    end
    reset_registers();
    release_edge = 0;
    edge_count = 0;
    monitor_sequence = 255;
  endfunction

  // Blocks freed by the transmit reset are not known exactly, so drops are
  // predicted as possible from then on.
  function void transmit_reset(real now_ns);
    drops_uncertain = 1;
    tx_in_reset = 1;
    tx_reset_start = now_ns;
    tx_reset_end = 1.0e12;
    for (int p = 0; p < PORTS; p++) begin
      foreach (tt_in_flight[p][i])
        tt_in_flight[p][i].fate_free = 1;
      foreach (rc_queue[p][i])
        rc_queue[p][i].fate_free = 1;
    end
  endfunction

  function void transmit_release(real now_ns);
    tx_in_reset = 0;
    tx_reset_end = now_ns;
  endfunction

  // ==========================================================================
  // Monitoring stream
  // ==========================================================================

  function expected_event expect_event(int code, int source, int detail, real earliest, real latest);
    expected_event expected;
    expected = new();
    expected.code = code;
    expected.source = source;
    expected.detail = detail;
    expected.earliest = earliest;
    expected.latest = latest;
    events.push_back(expected);
    foreach (received_ns[i])
      if (!expected.matched && event_matches(expected, received_code[i], received_source[i], received_detail[i],
                                       received_ns[i])) begin
        expected.matched = 1;
        received_code.delete(i);
        received_source.delete(i);
        received_detail.delete(i);
        received_ns.delete(i);
        break;
      end
    return expected;
  endfunction

  function void count_event(int port, int counter, real earliest, real latest, bit optional);
    counter_event entry;
    entry = new();
    entry.earliest = earliest;
    entry.latest = latest;
    entry.optional = optional;
    counters[port][counter].push_back(entry);
  endfunction

  // Arrival window of a snapshot: counters are read before the frame is built
  localparam real SNAPSHOT_WINDOW_NS = 3000.0;

  function void check_status(real now_ns);
    while (status_pending_ns.size() > 0 && (status_pending_ns[0] < now_ns - status_delay_ns || now_ns < 0.0)) begin
      real arrival_ns = status_pending_ns.pop_front();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < 4; c++) begin
          int value = status_pending_value.pop_front();
          int low;
          int high;
          counter_bounds(p, c, arrival_ns, SNAPSHOT_WINDOW_NS, low, high);
          check(value >= low && value <= high,
                $sformatf("status counter %0d of port %0d is %0d at %0.0f ns, expected %0d..%0d", c, p,
                          value, arrival_ns, low, high));
        end
    end
  endfunction

  function void counter_bounds(int port, int counter, real arrival_ns, real window_ns,
                               output int low, output int high);
    low = 0;
    high = 0;
    foreach (counters[port][counter][i]) begin
      counter_event entry = counters[port][counter][i];
      if (!entry.optional && entry.latest <= arrival_ns - window_ns)
        low++;
      if (entry.earliest <= arrival_ns)
        high++;
    end
  endfunction

  function void monitor_frame(bit [31:0] words[$], real arrival_ns);
    octet_queue_t octets;
    octet_queue_t body;
    octet_queue_t trailer;
    int kind;
    int sequence_number;
    foreach (words[i])
      for (int b = 3; b >= 0; b--)
        octets.push_back(words[i][8 * b +: 8]);
    if (octets.size() < 24) begin
      fail($sformatf("monitoring frame of %0d words", words.size()));
      return;
    end
    for (int i = 0; i < octets.size() - 4; i++)
      body.push_back(octets[i]);
    for (int i = octets.size() - 4; i < octets.size(); i++)
      trailer.push_back(octets[i]);
    check(trailer_value(trailer) == crc32(body), "monitoring frame with bad FCS");
    check({octets[0], octets[1], octets[2], octets[3], octets[4], octets[5]} == 48'h0200_0000_0001,
          "monitoring frame destination");
    check({octets[6], octets[7], octets[8], octets[9], octets[10], octets[11]} == 48'h0200_0000_0000,
          "monitoring frame source");
    check({octets[12], octets[13]} == 16'h88B5, "monitoring frame EtherType");
    check(octets[16][7:4] == 0, "monitoring time stamp with upper bits set");
    kind = octets[14];
    sequence_number = octets[15];
    check(sequence_number == ((monitor_sequence + 1) & 8'hFF),
          $sformatf("monitoring sequence %0d after %0d", sequence_number, monitor_sequence));
    monitor_sequence = sequence_number;
    check_stamp({octets[16], octets[17], octets[18], octets[19]}, kind, arrival_ns);

    if (kind == 1) begin
      check(words.size() == 30, $sformatf("status frame of %0d words", words.size()));
      if (words.size() != 30)
        return;
      check(status_period != 0, "status frame while STATUS_PERIOD is 0");
      status_frames++;
      last_status_ns = arrival_ns;
      status_pending_ns.push_back(arrival_ns);
      if (verbose)
        $display("[%0.1f] status frame stamped %0d:%0d, model time %0d:%0d", arrival_ns, {octets[16][3:0], octets[17][7:4]},
                 {octets[17][3:0], octets[18], octets[19]}, cycle, tick);
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < 4; c++) begin
          int value = {octets[20 + 8 * p + 2 * c], octets[21 + 8 * p + 2 * c]};
          status_values[p][c] = value;
          status_pending_value.push_back(value);
        end
    end else if (kind == 2) begin
      int code;
      int source;
      int detail;
      bit found = 0;
      check(words.size() == 16, $sformatf("diagnostic frame of %0d words", words.size()));
      if (words.size() != 16)
        return;
      for (int i = 24; i < 60; i++)
        check(octets[i] == 0, "diagnostic frame padding not zero");
      diagnostic_frames++;
      code = octets[20];
      source = octets[21];
      detail = {octets[22], octets[23]};
      if (verbose)
        $display("[%0.1f] diagnostic code %0d source %0d detail %0d stamped %0d:%0d, model time %0d:%0d",
                 arrival_ns, code, source, detail, {octets[16][3:0], octets[17][7:4]},
                 {octets[17][3:0], octets[18], octets[19]}, cycle, tick);
      foreach (events[i])
        if (!found && !events[i].matched && event_matches(events[i], code, source, detail, arrival_ns)) begin
          events[i].matched = 1;
          found = 1;
        end
      // The model may learn of an event after its frame, so a diagnostic
      // without a match waits for a while before it counts as unexpected.
      if (!found) begin
        received_code.push_back(code);
        received_source.push_back(source);
        received_detail.push_back(detail);
        received_ns.push_back(arrival_ns);
      end
      expire_received(arrival_ns);
    end else begin
      fail($sformatf("monitoring frame of type %0d", kind));
    end
  endfunction

  function bit event_matches(expected_event expected, int code, int source, int detail, real arrival_ns);
    if (expected.code != code)
      return 0;
    if (expected.source >= 0 && expected.source != source)
      return 0;
    if (expected.detail >= 0 && expected.detail != detail)
      return 0;
    return arrival_ns >= expected.earliest - 3000.0 && arrival_ns <= expected.latest + 5000.0;
  endfunction

  function void expire_received(real now_ns);
    while (received_ns.size() > 0 && received_ns[0] < now_ns - 5000.0) begin
      fail($sformatf("unexpected diagnostic code %0d source %0d detail %0d at %0.0f ns", received_code[0],
                     received_source[0], received_detail[0], received_ns[0]));
      void'(received_code.pop_front());
      void'(received_source.pop_front());
      void'(received_detail.pop_front());
      void'(received_ns.pop_front());
    end
  endfunction

  // Time stamps are compared with the model's time when the cluster length
  // and the correction have been steady for a while.
  function void check_stamp(bit [31:0] stamp, int kind, real arrival_ns);
    longint span = longint'(cluster_length) * 256;
    longint stamped = longint'(stamp[27:20]) * cluster_length + stamp[19:0];
    longint age = (linear_time() - stamped + span) % span;
    if (!time_valid || arrival_ns - cluster_changed_ns < 2.0 * cluster_length * core_period_ns ||
        arrival_ns <= time_uncertain_until + 1000.0 || correction != 0)
      return;
    check(stamp[19:0] < cluster_length, $sformatf("monitoring time stamp tick %0d", stamp[19:0]));
    check(age >= 0 && age <= (kind == 1 ? 1000 : 600),
          $sformatf("monitoring frame of type %0d stamped %0d ticks before its arrival", kind, age));
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function void final_check(real now_ns, bit expect_status);
    expire_received(now_ns + 10000.0);
    foreach (events[i])
      if (!events[i].matched && !events[i].optional && events[i].latest + 5000.0 < now_ns)
        fail($sformatf("diagnostic not received: %s", events[i].describe()));
    for (int p = 0; p < PORTS; p++) begin
      foreach (tt_in_flight[p][i])
        if (!tt_in_flight[p][i].fate_free && tt_in_flight[p][i].trigger_ns + 5000.0 < now_ns)
          fail($sformatf("%s triggered but never sent", tt_in_flight[p][i].describe()));
      foreach (rc_queue[p][i])
        if (!rc_queue[p][i].fate_free && !rc_queue[p][i].drop_possible &&
            rc_queue[p][i].eligible_ns + 20000.0 < now_ns && port_enable[p])
          fail($sformatf("%s queued and eligible but never sent", rc_queue[p][i].describe()));
    end
    check_status(-1.0);
    if (expect_status)
      check(status_frames > 0, "no status frame received");
  endfunction

  function int latency_count();
    int count = 0;
    foreach (latencies[p])
      count += latencies[p].size();
    return count;
  endfunction

  function real latency_max();
    real result = 0.0;
    foreach (latencies[p, i])
      if (latencies[p][i] > result)
        result = latencies[p][i];
    return result;
  endfunction

  // Spread of TT latency at the worst port
  function real jitter();
    real result = 0.0;
    foreach (latencies[p]) begin
      real low = 1.0e9;
      real high = -1.0e9;
      foreach (latencies[p][i]) begin
        if (latencies[p][i] < low)
          low = latencies[p][i];
        if (latencies[p][i] > high)
          high = latencies[p][i];
      end
      if (latencies[p].size() > 0 && high - low > result)
        result = high - low;
    end
    return result;
  endfunction
endclass

