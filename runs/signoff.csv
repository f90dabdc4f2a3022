name,figure,value
lpm_partition,bench_cycles,3000
lpm_partition,bench_lookup_mpps,9522.7
lpm_partition,bench_min_pipe_mpps,1190.3
lpm_partition,bench_refused_writes,0
lpm_partition,cell_area_um2,5587.16
lpm_partition,core_area_um2,43716.5
lpm_partition,die_area_um2,43895.2
lpm_partition,excepted_endpoints,0
lpm_partition,exceptions,4
lpm_partition,hold_slack_ns,0.009454
lpm_partition,period_ns,0.72
lpm_partition,power_mw,127.44
lpm_partition,setup_slack_ns,-0.045015
lpm_partition,synth_cells,27447
lpm_partition,timed_endpoints,28768
lpm_partition,wire_length_um,693431
