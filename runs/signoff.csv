name,figure,value
egress_partition,bench_line_rate_pct,99.5
egress_partition,bench_tt_jitter_ns,0
egress_partition,bench_tt_latency_max_cycles,14
egress_partition,cell_area_um2,1.37182e+06
egress_partition,core_area_um2,4.03068e+06
egress_partition,die_area_um2,4.11821e+06
egress_partition,excepted_endpoints,23738
egress_partition,exceptions,16
egress_partition,hold_slack_ns,0.07511
egress_partition,max_delays_ns,8
egress_partition,period_ns,10
egress_partition,power_mw,56.613
egress_partition,setup_slack_ns,-0.97251
egress_partition,synth_cells,54425
egress_partition,timed_endpoints,70383
egress_partition,wire_length_um,4.64905e+06
