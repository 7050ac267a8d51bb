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
