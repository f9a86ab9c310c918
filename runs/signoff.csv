name,figure,value
egress_dispatcher,bench_line_rate_pct,100
egress_dispatcher,bench_line_rate_raw_pct,99.6
egress_dispatcher,bench_tt_jitter_ns,0
egress_dispatcher,bench_tt_latency_max_cycles,14
egress_dispatcher,cell_area_um2,343314
egress_dispatcher,core_area_um2,2.13367e+07
egress_dispatcher,die_area_um2,2.16139e+07
egress_dispatcher,excepted_endpoints,5252
egress_dispatcher,exceptions,10
egress_dispatcher,hold_slack_ns,0.08584
egress_dispatcher,max_delays_ns,8
egress_dispatcher,period_ns,10
egress_dispatcher,power_mw,248.317
egress_dispatcher,setup_slack_ns,0.494058
egress_dispatcher,synth_cells,9266
egress_dispatcher,timed_endpoints,17365
egress_dispatcher,wire_length_um,3.73569e+06
egress_partition,bench_line_rate_pct,100
egress_partition,bench_line_rate_raw_pct,99.6
egress_partition,bench_tt_jitter_ns,0
egress_partition,bench_tt_latency_max_cycles,14
egress_partition,cell_area_um2,1.41449e+06
egress_partition,core_area_um2,4.55324e+06
egress_partition,die_area_um2,4.64644e+06
egress_partition,excepted_endpoints,23940
egress_partition,exceptions,16
egress_partition,hold_slack_ns,0.07237
egress_partition,max_delays_ns,14
egress_partition,period_ns,10
egress_partition,power_mw,58.7806
egress_partition,setup_slack_ns,0.212325
egress_partition,synth_cells,55591
egress_partition,timed_endpoints,71565
egress_partition,wire_length_um,4.86437e+06
