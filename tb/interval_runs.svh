// ============================================================================
// interval_runs.svh: directed runs on schedule, intervals and SRAM control
// ============================================================================

  task automatic run_long_entry();
    fail("run long_entry has no body");
    finish_bench();
  endtask

  task automatic run_shared_vl();
    fail("run shared_vl has no body");
    finish_bench();
  endtask

  task automatic run_bag_write();
    fail("run bag_write has no body");
    finish_bench();
  endtask

  task automatic run_reset_sram();
    fail("run reset_sram has no body");
    finish_bench();
  endtask
