{
 "top": "egress_dispatcher",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_1p_256x32.sv",
  "rtl/common/sram_1p_512x64.sv",
  "rtl/common/sram_2p_1024x32.sv",
  "rtl/common/sync_cell.sv",
  "rtl/partition/buffer_manager.sv",
  "rtl/partition/config_port.sv",
  "rtl/partition/egress_partition.sv",
  "rtl/partition/egress_pipeline.sv",
  "rtl/partition/gap_fit.sv",
  "rtl/partition/port_fifo.sv",
  "rtl/partition/port_monitor.sv",
  "rtl/partition/port_transmitter.sv",
  "rtl/partition/rc_regulator.sv",
  "rtl/partition/schedule_sequencer.sv",
  "rtl/top/config_decoder.sv",
  "rtl/top/egress_dispatcher.sv",
  "rtl/top/event_queue.sv",
  "rtl/top/global_time_base.sv",
  "rtl/top/mode_switch.sv",
  "rtl/top/monitor_builder.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "clk_tx",
   "period_ns": 8,
   "target_ns": 8
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_tx_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "egress_dispatcher_tb",
  "files": [
   "model/egress_model_pkg.sv",
   "tb/egress_dispatcher_tb.sv"
  ],
  "inc": [
   "model",
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=tt_timing +phase=late_entry",
   "+test=preempt",
   "+test=mode_switch",
   "+test=time_correction",
   "+test=reset_tx",
   "+test=reset_core",
   "+test=flood",
   "+test=config_errors +phase=framing",
   "+test=sync_carry +phase=first_cycle",
   "+test=saturate",
   "+test=regulator +phase=credit_stall"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/egress_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "egress_partition"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/egress_dispatcher.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}