name,figure,value
feq,bench_burst_gap_cycles,0
feq,bench_idle_end_ns,8145
feq,bench_idle_start_ns,3146
feq,bench_latency_cycles,566
feq,bench_symbol_cycles,512
feq,bench_workload_end_ns,7028
feq,bench_workload_start_ns,608
feq,cell_area_um2,10520.2
feq,core_area_um2,29712.6
feq,die_area_um2,31229.8
feq,excepted_endpoints,1912
feq,exceptions,18
feq,hold_slack_ns,0.004055
feq,max_delays_ns,8.778
feq,period_ns,0.889
feq,power_mw,86.9797
feq,setup_slack_ns,0.014295
feq,synth_cells,72174
feq,timed_endpoints,36400
feq,wire_length_um,351040
