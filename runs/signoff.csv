name,figure,value
jtr_slice,bench_cycles,900
jtr_slice,bench_latency_cycles,111
jtr_slice,bench_symbols_per_cycle,32
jtr_slice,bench_workload_end_ns,583.578
jtr_slice,bench_workload_start_ns,261.337
jtr_slice,cell_area_um2,9057.75
jtr_slice,core_area_um2,19670.1
jtr_slice,die_area_um2,20288.2
jtr_slice,excepted_endpoints,0
jtr_slice,exceptions,4
jtr_slice,hold_slack_ns,0.000199
jtr_slice,period_ns,0.909
jtr_slice,power_mw,33.1305
jtr_slice,setup_slack_ns,-0.009863
jtr_slice,synth_cells,66623
jtr_slice,timed_endpoints,34644
jtr_slice,wire_length_um,292434
