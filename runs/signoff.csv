name,figure,value
toubkal,bench_burst_pair_cycles,21.7
toubkal,bench_cycles,285385
toubkal,bench_idle_end_ns,462510
toubkal,bench_idle_start_ns,125012
toubkal,bench_workload_end_ns,2.81826e+06
toubkal,bench_workload_pair_cycles,22.11
toubkal,bench_workload_start_ns,2.6925e+06
toubkal,cell_area_um2,1.19472e+06
toubkal,core_area_um2,3.75119e+06
toubkal,die_area_um2,6.96432e+06
toubkal,excepted_endpoints,14306
toubkal,exceptions,13
toubkal,hold_slack_ns,0.04842
toubkal,max_delays_ns,10
toubkal,multicycles,1
toubkal,period_ns,10
toubkal,power_mw,220.255
toubkal,setup_slack_ns,0.456399
toubkal,synth_cells,56422
toubkal,timed_endpoints,79008
toubkal,wire_length_um,3.8382e+06
toubkal_eco,bench_burst_pair_cycles,21.7
toubkal_eco,bench_cycles,285385
toubkal_eco,bench_idle_end_ns,462510
toubkal_eco,bench_idle_start_ns,125012
toubkal_eco,bench_workload_end_ns,2.8375e+06
toubkal_eco,bench_workload_pair_cycles,28.79
toubkal_eco,bench_workload_start_ns,2.50304e+06
toubkal_eco,cell_area_um2,1.10656e+06
toubkal_eco,core_area_um2,3.75119e+06
toubkal_eco,die_area_um2,6.96432e+06
toubkal_eco,excepted_endpoints,13952
toubkal_eco,exceptions,13
toubkal_eco,hold_slack_ns,0.053156
toubkal_eco,max_delays_ns,10
toubkal_eco,multicycles,1
toubkal_eco,period_ns,10
toubkal_eco,power_mw,208
toubkal_eco,setup_slack_ns,0.062906
toubkal_eco,synth_cells,53820
toubkal_eco,timed_endpoints,77127
toubkal_eco,wire_length_um,3.61832e+06
