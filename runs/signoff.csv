name,figure,value
twinspot_sched,bench_cycles_per_column,2
twinspot_sched,bench_idle_activate_latency,7
twinspot_sched,cell_area_um2,11416.4
twinspot_sched,core_area_um2,23978.8
twinspot_sched,die_area_um2,24661.8
twinspot_sched,die_aspect,1.39189
twinspot_sched,excepted_endpoints,1492
twinspot_sched,exceptions,20
twinspot_sched,hold_slack_ns,0.004136
twinspot_sched,max_delays_ns,19.555
twinspot_sched,period_ns,1.111
twinspot_sched,power_mw,69.8439
twinspot_sched,setup_slack_ns,0.024435
twinspot_sched,synth_cells,71676
twinspot_sched,timed_endpoints,46786
twinspot_sched,wire_length_um,595472
twinspot_sched-1.1,bench_cycles_per_column,2
twinspot_sched-1.1,bench_fr_fcfs_cycles_per_column,2
twinspot_sched-1.1,bench_fr_fcfs_idle_activate_latency,7
twinspot_sched-1.1,bench_idle_activate_latency,7
twinspot_sched-1.1,cell_area_um2,11461.7
twinspot_sched-1.1,core_area_um2,23978.8
twinspot_sched-1.1,die_area_um2,24661.8
twinspot_sched-1.1,die_aspect,1.39189
twinspot_sched-1.1,excepted_endpoints,3040
twinspot_sched-1.1,exceptions,20
twinspot_sched-1.1,hold_slack_ns,0.004444
twinspot_sched-1.1,max_delays_ns,19.555
twinspot_sched-1.1,period_ns,1.111
twinspot_sched-1.1,power_mw,69.5549
twinspot_sched-1.1,setup_slack_ns,0.024486
twinspot_sched-1.1,synth_cells,75788
twinspot_sched-1.1,timed_endpoints,46794
twinspot_sched-1.1,wire_length_um,597278
twinspot_sched-1.2,bench_cycles_per_column,2
twinspot_sched-1.2,bench_fr_fcfs_cycles_per_column,2
twinspot_sched-1.2,bench_fr_fcfs_idle_activate_latency,7
twinspot_sched-1.2,bench_idle_activate_latency,7
twinspot_sched-1.2,cell_area_um2,11666.8
twinspot_sched-1.2,core_area_um2,23978.8
twinspot_sched-1.2,die_area_um2,24661.8
twinspot_sched-1.2,die_aspect,1.39189
twinspot_sched-1.2,excepted_endpoints,3040
twinspot_sched-1.2,exceptions,20
twinspot_sched-1.2,hold_slack_ns,0.001249
twinspot_sched-1.2,max_delays_ns,19.555
twinspot_sched-1.2,period_ns,1.111
twinspot_sched-1.2,power_mw,69.3972
twinspot_sched-1.2,setup_slack_ns,0.018061
twinspot_sched-1.2,synth_cells,75280
twinspot_sched-1.2,timed_endpoints,47048
twinspot_sched-1.2,wire_length_um,641958
twinspot_sched-1.3,bench_cycles_per_column,2
twinspot_sched-1.3,bench_fr_fcfs_cycles_per_column,2
twinspot_sched-1.3,bench_fr_fcfs_idle_activate_latency,7
twinspot_sched-1.3,bench_idle_activate_latency,7
twinspot_sched-1.3,cell_area_um2,11626.1
twinspot_sched-1.3,core_area_um2,24476
twinspot_sched-1.3,die_area_um2,25166.1
twinspot_sched-1.3,die_aspect,1.39197
twinspot_sched-1.3,excepted_endpoints,3040
twinspot_sched-1.3,exceptions,20
twinspot_sched-1.3,hold_slack_ns,0.003292
twinspot_sched-1.3,max_delays_ns,19.555
twinspot_sched-1.3,period_ns,1.111
twinspot_sched-1.3,power_mw,69.2623
twinspot_sched-1.3,setup_slack_ns,0.022075
twinspot_sched-1.3,synth_cells,75280
twinspot_sched-1.3,timed_endpoints,46952
twinspot_sched-1.3,wire_length_um,641250
