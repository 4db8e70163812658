name,figure,value
jtr_slice,bench_cycles,900
jtr_slice,bench_latency_cycles,111
jtr_slice,bench_symbols_per_cycle,32
jtr_slice,bench_workload_end_ns,583.578
jtr_slice,bench_workload_start_ns,261.337
jtr_slice,cell_area_um2,9074.64
jtr_slice,core_area_um2,18298.4
jtr_slice,die_area_um2,18896.1
jtr_slice,excepted_endpoints,0
jtr_slice,exceptions,4
jtr_slice,hold_slack_ns,0.011452
jtr_slice,period_ns,0.909
jtr_slice,power_mw,33.0424
jtr_slice,setup_slack_ns,0
jtr_slice,synth_cells,66718
jtr_slice,timed_endpoints,34644
jtr_slice,wire_length_um,286146
jtr_top,bench_cycles,900
jtr_top,bench_latency_cycles,111
jtr_top,bench_symbols_per_cycle,32
jtr_top,bench_workload_end_ns,583.578
jtr_top,bench_workload_start_ns,261.337
jtr_top,cell_area_um2,8633.28
jtr_top,core_area_um2,222791
jtr_top,die_area_um2,225027
jtr_top,excepted_endpoints,2331
jtr_top,exceptions,21
jtr_top,hold_slack_ns,0.004544
jtr_top,max_delays_ns,2.727
jtr_top,period_ns,0.909
jtr_top,power_mw,301.116
jtr_top,setup_slack_ns,0.01086
jtr_top,synth_cells,41650
jtr_top,timed_endpoints,49968
jtr_top,wire_length_um,1.31835e+06
