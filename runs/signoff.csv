name,figure,value
l1d_way,bench_load_hits_per_cycle,2
l1d_way,bench_load_latency_cycles,5
l1d_way,bench_probe_latency_cycles,4
l1d_way,bench_probes_per_cycle,1
l1d_way,bench_probes_per_cycle_with_commits,0.394
l1d_way,bench_refill_cycles_per_line,2
l1d_way,cell_area_um2,896.087
l1d_way,core_area_um2,5380.49
l1d_way,die_area_um2,5707.31
l1d_way,excepted_endpoints,0
l1d_way,exceptions,2
l1d_way,hold_slack_ns,0.009952
l1d_way,period_ns,1.176
l1d_way,power_mw,50.6996
l1d_way,setup_slack_ns,0.012722
l1d_way,synth_cells,5647
l1d_way,timed_endpoints,4762
l1d_way,wire_length_um,105202
