name,figure,value
carlow_lpm,bench_cycles,3000
carlow_lpm,bench_lookup_mpps,9522.7
carlow_lpm,bench_min_pipe_mpps,1190.3
carlow_lpm,bench_refused_writes,0
carlow_lpm,cell_area_um2,2662.16
carlow_lpm,core_area_um2,403294
carlow_lpm,die_area_um2,403788
carlow_lpm,excepted_endpoints,2300
carlow_lpm,exceptions,11
carlow_lpm,hold_slack_ns,0.011672
carlow_lpm,max_delays_ns,1.09
carlow_lpm,period_ns,0.72
carlow_lpm,power_mw,1048.61
carlow_lpm,setup_slack_ns,0.008026
carlow_lpm,synth_cells,8434
carlow_lpm,timed_endpoints,17604
carlow_lpm,wire_length_um,885686
carlow_lpm_eco,bench_cycles,3000
carlow_lpm_eco,bench_lookup_mpps,9522.7
carlow_lpm_eco,bench_min_pipe_mpps,1190.3
carlow_lpm_eco,bench_refused_writes,0
carlow_lpm_eco,bench_retry_lookup_mpps,9537
carlow_lpm_eco,bench_retry_lost_writes,0
carlow_lpm_eco,bench_retry_min_pipe_mpps,1190.3
carlow_lpm_eco,bench_retry_refused_writes,119
carlow_lpm_eco,bench_retry_repeats,119
carlow_lpm_eco,cell_area_um2,2664.6
carlow_lpm_eco,core_area_um2,403294
carlow_lpm_eco,die_area_um2,403788
carlow_lpm_eco,excepted_endpoints,2300
carlow_lpm_eco,exceptions,11
carlow_lpm_eco,hold_slack_ns,0.011672
carlow_lpm_eco,max_delays_ns,1.09
carlow_lpm_eco,period_ns,0.72
carlow_lpm_eco,power_mw,1048.2
carlow_lpm_eco,setup_slack_ns,0.008022
carlow_lpm_eco,synth_cells,8465
carlow_lpm_eco,timed_endpoints,17604
carlow_lpm_eco,wire_length_um,887309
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
