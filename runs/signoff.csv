name,figure,value
feq,bench_burst_gap_cycles,0
feq,bench_idle_end_ns,8145
feq,bench_idle_start_ns,3146
feq,bench_latency_cycles,566
feq,bench_symbol_cycles,512
feq,bench_workload_end_ns,7028
feq,bench_workload_start_ns,608
feq,cell_area_um2,10513.7
feq,core_area_um2,29712.6
feq,die_area_um2,31229.8
feq,excepted_endpoints,1879
feq,exceptions,18
feq,hold_slack_ns,0.004768
feq,max_delays_ns,8.778
feq,period_ns,0.889
feq,power_mw,86.9608
feq,setup_slack_ns,0.013597
feq,synth_cells,72038
feq,timed_endpoints,36341
feq,wire_length_um,355555
