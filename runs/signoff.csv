name,figure,value
l1d_cache,bench_load_hits_per_cycle,2
l1d_cache,bench_load_latency_cycles,5
l1d_cache,bench_probe_latency_cycles,4
l1d_cache,bench_probes_per_cycle,1
l1d_cache,bench_probes_per_cycle_with_commits,0.394
l1d_cache,bench_refill_cycles_per_line,2
l1d_cache,cell_area_um2,9478.6
l1d_cache,core_area_um2,99055.4
l1d_cache,die_area_um2,101941
l1d_cache,excepted_endpoints,560
l1d_cache,exceptions,18
l1d_cache,hold_slack_ns,-0.007148
l1d_cache,max_delays_ns,13.676
l1d_cache,period_ns,1.176
l1d_cache,power_mw,431.551
l1d_cache,setup_slack_ns,-0.046943
l1d_cache,synth_cells,46088
l1d_cache,timed_endpoints,49822
l1d_cache,wire_length_um,990009
l1d_way,bench_load_hits_per_cycle,2
l1d_way,bench_load_latency_cycles,5
l1d_way,bench_probe_latency_cycles,4
l1d_way,bench_probes_per_cycle,1
l1d_way,bench_probes_per_cycle_with_commits,0.4
l1d_way,bench_refill_cycles_per_line,2
l1d_way,cell_area_um2,889.365
l1d_way,core_area_um2,5380.49
l1d_way,die_area_um2,5707.31
l1d_way,excepted_endpoints,0
l1d_way,exceptions,2
l1d_way,hold_slack_ns,0.006599
l1d_way,period_ns,1.176
l1d_way,power_mw,50.5354
l1d_way,setup_slack_ns,0.006429
l1d_way,synth_cells,5647
l1d_way,timed_endpoints,4762
l1d_way,wire_length_um,106220
