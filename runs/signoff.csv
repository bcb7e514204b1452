name,figure,value
ssf,bench_bist_cycles,2629
ssf,bench_cycles,7992
ssf,bench_hit_latency,8
ssf,bench_lookups_per_kcycle,1750
ssf,bench_workload_end_ns,12887
ssf,bench_workload_lookups_per_kcycle,1061
ssf,bench_workload_start_ns,5390
ssf,bench_workload_walk_reads_per_kcycle,56
ssf,cell_area_um2,8567.28
ssf,core_area_um2,36209.7
ssf,die_area_um2,37324.8
ssf,excepted_endpoints,688
ssf,exceptions,22
ssf,hold_slack_ns,-0.028511
ssf,max_delays_ns,0.938
ssf,period_ns,0.938
ssf,power_mw,54.8024
ssf,setup_slack_ns,-0.028648
ssf,synth_cells,48872
ssf,timed_endpoints,81960
ssf,wire_length_um,483216
