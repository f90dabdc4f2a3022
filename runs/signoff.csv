name,figure,value
lpm_partition,bench_cycles,3000
lpm_partition,bench_lookup_mpps,9522.7
lpm_partition,bench_min_pipe_mpps,1190.3
lpm_partition,bench_refused_writes,0
lpm_partition,cell_area_um2,5183.83
lpm_partition,core_area_um2,35497.3
lpm_partition,die_area_um2,43895.2
lpm_partition,excepted_endpoints,0
lpm_partition,exceptions,4
lpm_partition,hold_slack_ns,0.00842
lpm_partition,period_ns,0.72
lpm_partition,power_mw,128.613
lpm_partition,setup_slack_ns,0.002523
lpm_partition,synth_cells,27277
lpm_partition,timed_endpoints,28768
lpm_partition,wire_length_um,693423
