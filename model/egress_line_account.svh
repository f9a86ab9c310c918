// ============================================================================
// egress_line_account.svh: idle time of one port sorted by cause
// ============================================================================

class egress_line_account;
  int                  port;
  egress_model         model;
  egress_port_observer observer;
  bit                  detail;

  // Idle octet times by cause
  longint unusable;
  longint margin_loss;
  longint guard_loss;
  longint dispatcher_loss;
  longint feed_loss;
  longint idle_octets;

  // Idle run in progress, from the end of a gap, with the candidates that
  // were eligible at each of its octets
  bit     run_open;
  real    run_start;
  bit     run_after_cut;
  real    cut_start;
  int     cut_remainder;
  real    octet_time[$];
  int     octet_candidates[$];
  int     octet_first[$];
  int     lengths[$];
  int     snapshot[$];

  function new(int port_number, egress_model reference, egress_port_observer port_observer);
    port = port_number;
    model = reference;
    observer = port_observer;
  endfunction

  function void restart();
    unusable = 0;
    margin_loss = 0;
    guard_loss = 0;
    dispatcher_loss = 0;
    feed_loss = 0;
    idle_octets = 0;
    run_open = 0;
  endfunction

  // Called after the observer has taken the same sample
  function void sample(bit enable, real now_ns);
    real empty_trigger;
    if (enable) begin
      if (run_open)
        close_run(now_ns, model.tt_start_trigger(port, now_ns));
      return;
    end
    if (!observer.window_open || observer.idle_cycles <= MIN_GAP_OCTETS)
      return;

    // An empty slot still holds its planned TT start
    if (run_open) begin
      empty_trigger = model.empty_tt_start(port, run_start, now_ns);
      if (empty_trigger >= 0.0)
        close_run(empty_trigger + PLANNED_TT_START_NS, empty_trigger);
    end

    if (!run_open)
      open_run(now_ns);
    model.eligible_lengths(port, now_ns, snapshot);
    octet_time.push_back(now_ns);
    octet_first.push_back(lengths.size());
    octet_candidates.push_back(snapshot.size());
    foreach (snapshot[i])
      lengths.push_back(snapshot[i]);
  endfunction

  // A run still open when the window closes never reached a TT start
  function void finish(real now_ns);
    if (run_open)
      close_run(now_ns, -1.0);
  endfunction

  function void open_run(real now_ns);
    run_open = 1;
    run_start = now_ns;
    run_after_cut = 0;
    octet_time.delete();
    octet_candidates.delete();
    octet_first.delete();
    lengths.delete();
    if (observer.last_cut && model.by_id.exists(observer.last_id)) begin
      run_after_cut = 1;
      cut_start = observer.last_start;
      cut_remainder = model.by_id[observer.last_id].length - observer.last_offset;
    end
  endfunction

  // Octet times, gap included, of the longest transmission of a frame or
  // remainder of the given length that fits in the window
  function int fill(int octets, bit cut_allowed, real window_ns);
    int words;
    if (OCTET_NS * (octets + FRAME_EXTRA_OCTETS + MIN_GAP_OCTETS) <= window_ns)
      return octets + FRAME_EXTRA_OCTETS + MIN_GAP_OCTETS;
    if (!cut_allowed || octets < 2 * MIN_FRAGMENT_OCTETS)
      return 0;
    words = int'($floor((window_ns / OCTET_NS - FRAME_EXTRA_OCTETS - MIN_GAP_OCTETS) / 4.0));
    if (words > (octets - MIN_FRAGMENT_OCTETS) / 4)
      words = (octets - MIN_FRAGMENT_OCTETS) / 4;
    if (words < MIN_FRAGMENT_OCTETS / 4)
      return 0;
    return 4 * words + FRAME_EXTRA_OCTETS + MIN_GAP_OCTETS;
  endfunction

  // Best legal use of the window from idle octet k by the pick rule of gap
  // fit: the oldest candidate whole or cut, else the oldest that fits whole.
  // After a cut the fragment itself is judged, and with nothing queued a
  // frame of any length is assumed.
  function int best_fill(int k, real window_ns);
    int result;
    int first;
    if (run_after_cut)
      return fill(cut_remainder, 1, window_ns);
    if (octet_candidates[k] == 0)
      return (window_ns >= OCTET_NS * (MIN_FRAGMENT_OCTETS + FRAME_EXTRA_OCTETS + MIN_GAP_OCTETS)) ?
             int'($floor(window_ns / OCTET_NS)) : 0;
    first = octet_first[k];
    result = fill(lengths[first], model.port_preempt[port], window_ns);
    for (int i = 0; i < octet_candidates[k] && result == 0; i++)
      result = fill(lengths[first + i], 0, window_ns);
    return result;
  endfunction

  function void close_run(real end_ns, real trigger_ns);
    int  octets = octet_time.size();
    int  start;
    real start_ns;
    real window_ns;
    int  sent;
    int  guard_ticks;
    int  free_fill;
    int  margin_fill;
    int  guard_fill;
    int  margin;
    int  guard;
    int  lost;

    run_open = 0;
    idle_octets += octets;

    // Away from a TT start every idle octet could have been used
    if (trigger_ns < 0.0) begin
      foreach (octet_candidates[k])
        if (octet_candidates[k] > 0)
          dispatcher_loss++;
        else
          feed_loss++;
      if (detail)
        $display("LINE port %0d idle %0d at %0.1f ns", port, octets, run_start);
      return;
    end

    // Ahead of a TT start the last fragment could have been cut later, or a
    // transmission started at the first idle octet in which one fits by the
    // fit condition. The octets before that one had nothing that fits. When
    // nothing fits anywhere, the run is judged from its first octet.
    start = 0;
    if (!run_after_cut) begin
      while (start < octets && best_fill(start, end_ns - octet_time[start] - FIT_MARGIN_NS -
             correction_guard_ticks(guard_distance(trigger_ns, octet_time[start])) * TICK_NS) == 0)
        start++;
      if (start == octets)
        start = 0;
    end
    start_ns = run_after_cut ? cut_start : (octets > 0 ? octet_time[start] : run_start);
    window_ns = end_ns - start_ns;
    sent = run_after_cut ? int'((run_start - cut_start) / OCTET_NS) : 0;
    guard_ticks = correction_guard_ticks(guard_distance(trigger_ns, start_ns));
    free_fill = best_fill(start, window_ns);
    margin_fill = best_fill(start, window_ns - FIT_MARGIN_NS);
    guard_fill = best_fill(start, window_ns - FIT_MARGIN_NS - guard_ticks * TICK_NS);

    // A transmission that ran into the margin or guard at the pins, where the
    // TT start can lie later than planned, leaves no loss of the dispatcher
    margin = free_fill - margin_fill;
    guard = margin_fill - guard_fill;
    lost = guard_fill - sent;
    if (lost < 0) begin
      guard += lost;
      if (guard < 0) begin
        margin += guard;
        guard = 0;
      end
      if (margin < 0)
        margin = 0;
      lost = 0;
    end
    if (lost + margin + guard > octets - start)
      lost = (octets - start > margin + guard) ? octets - start - margin - guard : 0;

    if (!run_after_cut && octets > 0 && octet_candidates[start] == 0)
      feed_loss += lost;
    else
      dispatcher_loss += lost;
    guard_loss += guard;
    margin_loss += margin;
    unusable += octets - lost - margin - guard;
    if (detail)
      $display("LINE port %0d idle %0d at %0.1f ns ahead of TT start %0.1f ns (trigger %0.1f ns)%s, sent %0d, fits %0d/%0d/%0d from idle octet %0d, lost %0d",
               port, octets, run_start, end_ns, trigger_ns, run_after_cut ? " after a cut" : "", sent,
               free_fill, margin_fill, guard_fill, start, lost);
  endfunction

  // Ticks from the latest sample for a start at the given time to the trigger
  function int guard_distance(real trigger_ns, real start_ns);
    return int'($floor((trigger_ns - start_ns + PLANNED_RC_START_NS) / TICK_NS));
  endfunction

  // Octet times that no frame or fragment could legally use
  function longint excluded();
    return unusable + margin_loss + guard_loss;
  endfunction

  function real line_rate();
    longint window = observer.window_cycles - excluded();
    if (window <= 0)
      return 0.0;
    return 100.0 * real'(observer.window_used) / real'(window);
  endfunction
endclass
