// ============================================================================
// coverage_runs.svh: run phases for framing, credit and schedule corners
// ============================================================================

  task automatic run_phase();
    case (phase_name)
      "framing":      phase_framing();
      "credit_stall": phase_credit_stall();
      "late_entry":   phase_late_entry();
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

    // Tag with its last mark
    urgent[0].push_back(broken_frame(tag_word(CLASS_TT, 1, 0, 100, 0), 0, 1, 1));

    // Two sync frames cut short back to back, the second while the first chain is still walked
    cut_long = broken_frame(tag_word(CLASS_RC, 1, 1, 1514, 101), 100, 1, 1);
    cut_short = broken_frame(tag_word(CLASS_RC, 1, 1, 200, 101), 2, 1, 1);
    urgent[0].push_back(cut_long);
    urgent[0].push_back(cut_short);
    wait_taken(cut_short);
    wait_cycles(100);

    // A tag inside a frame starts the next frame, then a word outside any frame
    interrupted = broken_frame(tag_word(CLASS_RC, 2, 0, 400, 100), 20, 0, 2);
    after = make_frame(CLASS_RC, 2, 100, 100, -1, 0);
    stray = broken_frame(32'h0, 0, 1, SOURCE_PARTITION);
    stray.tag_first[0] = 0;
    urgent[0].push_back(interrupted);
    urgent[0].push_back(after);
    urgent[0].push_back(stray);
    wait_taken(stray);

    // A cluster length below 64 is refused, and status frames read the counters
    records.push_back(record(TARGET_TOP, REG_CLUSTER_LENGTH, 64'd63));
    records.push_back(record(TARGET_TOP, REG_STATUS_PERIOD, 64'd300));
    write_stream(0, records);

    foreach (held[s]) begin
      held[s] = make_frame(CLASS_TT, 1, lengths[s], 0, s, 1);
      urgent[0].push_back(held[s]);
    end
    wait_taken(held[3]);
    wait_status(2);
    check(after.delivered, "frame after the interrupted one never left port 2");
    foreach (held[s])
      check(held[s].accepted && !held[s].drop_certain && !held[s].drop_possible,
            $sformatf("TT sync frame of slot %0d not predicted stored on port 1", s));
    check(model.status_values[1][COUNT_DROPPED] == 0,
          $sformatf("port 1 dropped %0d frames after the cut frames released their blocks",
                    model.status_values[1][COUNT_DROPPED]));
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
