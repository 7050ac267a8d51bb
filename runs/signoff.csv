name,figure,value
vpc_slice,bench_latency_max_cycles,10
vpc_slice,bench_latency_min_cycles,10
vpc_slice,bench_tone_cycles,3
vpc_slice,cell_area_um2,476802
vpc_slice,core_area_um2,5.77634e+06
vpc_slice,die_area_um2,5.8806e+06
vpc_slice,excepted_endpoints,860
vpc_slice,exceptions,10
vpc_slice,hold_slack_ns,0.113289
vpc_slice,latency_spread_cycles,0
vpc_slice,max_delays_ns,13.333
vpc_slice,period_ns,13.333
vpc_slice,power_mw,126.143
vpc_slice,setup_slack_ns,0.846078
vpc_slice,synth_cells,55327
vpc_slice,timed_endpoints,18999
vpc_slice,wire_length_um,3.26832e+06
vpc_slice_eco1,bench_latency_max_cycles,10
vpc_slice_eco1,bench_latency_min_cycles,10
vpc_slice_eco1,bench_tone_cycles,3
vpc_slice_eco1,cell_area_um2,477178
vpc_slice_eco1,core_area_um2,5.77634e+06
vpc_slice_eco1,die_area_um2,5.8806e+06
vpc_slice_eco1,excepted_endpoints,860
vpc_slice_eco1,exceptions,10
vpc_slice_eco1,hold_slack_ns,0.123368
vpc_slice_eco1,latency_spread_cycles,0
vpc_slice_eco1,max_delays_ns,13.333
vpc_slice_eco1,period_ns,13.333
vpc_slice_eco1,power_mw,125.732
vpc_slice_eco1,setup_slack_ns,0.853624
vpc_slice_eco1,synth_cells,55587
vpc_slice_eco1,timed_endpoints,18847
vpc_slice_eco1,wire_length_um,3.31521e+06
