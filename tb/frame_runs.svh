// ============================================================================
// frame_runs.svh: directed runs on frame storage and line time
// ============================================================================

  task automatic run_slot_tail();
    fail("run slot_tail has no body");
    finish_bench();
  endtask

  task automatic run_hold_pick();
    fail("run hold_pick has no body");
    finish_bench();
  endtask

  task automatic run_tx_reset_line();
    fail("run tx_reset_line has no body");
    finish_bench();
  endtask

  task automatic run_tx_drift();
    fail("run tx_drift has no body");
    finish_bench();
  endtask
