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
