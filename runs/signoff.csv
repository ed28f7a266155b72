name,figure,value
dmu_slice,bench_gpixel_per_s,0.864
dmu_slice,bench_latency_cycles,12
dmu_slice,cell_area_um2,4634.88
dmu_slice,core_area_um2,18662.4
dmu_slice,die_area_um2,19588.1
dmu_slice,excepted_endpoints,1612
dmu_slice,exceptions,6
dmu_slice,hold_slack_ns,0.008297
dmu_slice,latency_spread_cycles,0
dmu_slice,max_delays_ns,1.1574
dmu_slice,period_ns,1.1574
dmu_slice,power_mw,17.2769
dmu_slice,setup_slack_ns,0.018171
dmu_slice,synth_cells,27696
dmu_slice,timed_endpoints,18656
dmu_slice,wire_length_um,185936
