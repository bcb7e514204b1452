name,figure,value
ssf,bench_bist_cycles,2640
ssf,bench_cycles,8000
ssf,bench_hit_latency,8
ssf,bench_lookups_per_kcycle,1735
ssf,bench_workload_end_ns,13212
ssf,bench_workload_lookups_per_kcycle,1670
ssf,bench_workload_start_ns,5708
ssf,bench_workload_walk_reads_per_kcycle,55
ssf,cell_area_um2,8723.48
ssf,core_area_um2,36209.7
ssf,die_area_um2,37324.8
ssf,excepted_endpoints,688
ssf,exceptions,22
ssf,hold_slack_ns,0.009518
ssf,max_delays_ns,0.938
ssf,period_ns,0.938
ssf,power_mw,62.8175
ssf,setup_slack_ns,0.005426
ssf,synth_cells,46783
ssf,timed_endpoints,84410
ssf,wire_length_um,507441
