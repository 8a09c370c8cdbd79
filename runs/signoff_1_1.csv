name,figure,value
toubkal,bench_burst_pair_cycles,21.7
toubkal,bench_cycles,285385
toubkal,bench_idle_end_ns,462510
toubkal,bench_idle_start_ns,125012
toubkal,bench_workload_end_ns,2.8375e+06
toubkal,bench_workload_pair_cycles,28.79
toubkal,bench_workload_start_ns,2.50304e+06
toubkal,cell_area_um2,1.10648e+06
toubkal,core_area_um2,3.75119e+06
toubkal,die_area_um2,6.96432e+06
toubkal,excepted_endpoints,13928
toubkal,exceptions,13
toubkal,hold_slack_ns,0.043251
toubkal,max_delays_ns,10
toubkal,multicycles,1
toubkal,period_ns,10
toubkal,power_mw,207.905
toubkal,setup_slack_ns,0.15354
toubkal,synth_cells,53632
toubkal,timed_endpoints,77075
toubkal,wire_length_um,3.56856e+06
