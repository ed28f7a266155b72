name,figure,value
dmu_slice,bench_gpixel_per_s,0.864
dmu_slice,bench_latency_cycles,12
dmu_slice,cell_area_um2,4674.13
dmu_slice,core_area_um2,18662.4
dmu_slice,die_area_um2,19588.1
dmu_slice,excepted_endpoints,1612
dmu_slice,exceptions,6
dmu_slice,hold_slack_ns,0.011593
dmu_slice,latency_spread_cycles,0
dmu_slice,max_delays_ns,1.1574
dmu_slice,period_ns,1.1574
dmu_slice,power_mw,17.4802
dmu_slice,setup_slack_ns,0.024693
dmu_slice,synth_cells,27696
dmu_slice,timed_endpoints,18656
dmu_slice,wire_length_um,199084
dmu_top,bench_gpixel_per_s,5.184
dmu_top,bench_latency_cycles,12
dmu_top,cell_area_um2,5125.6
dmu_top,core_area_um2,157660
dmu_top,die_area_um2,160388
dmu_top,excepted_endpoints,1444
dmu_top,exceptions,18
dmu_top,hold_slack_ns,0.009692
dmu_top,latency_spread_cycles,0
dmu_top,max_delays_ns,12.4074
dmu_top,period_ns,1.1574
dmu_top,power_mw,109.397
dmu_top,setup_slack_ns,0.0195
dmu_top,synth_cells,15091
dmu_top,timed_endpoints,27579
dmu_top,wire_length_um,484676
