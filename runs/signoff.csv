name,figure,value
interp_stripe,bench_latency_cycles_max,19
interp_stripe,bench_occluded_per_mille,250
interp_stripe,bench_pixels_per_kilocycle,799
interp_stripe,bench_refetch_cycles_max,8
interp_stripe,cell_area_um2,6937.03
interp_stripe,core_area_um2,26379.3
interp_stripe,die_area_um2,27168
interp_stripe,excepted_endpoints,0
interp_stripe,exceptions,2
interp_stripe,hold_slack_ns,0.007981
interp_stripe,period_ns,1
interp_stripe,power_mw,87.194
interp_stripe,setup_slack_ns,0.026652
interp_stripe,synth_cells,30898
interp_stripe,timed_endpoints,59240
interp_stripe,wire_length_um,367930
interp_top,bench_occluded_per_mille,280
interp_top,bench_pixels_per_kilocycle,2400
interp_top,cell_area_um2,4532.86
interp_top,core_area_um2,157635
interp_top,die_area_um2,159552
interp_top,excepted_endpoints,1616
interp_top,exceptions,16
interp_top,hold_slack_ns,0.012526
interp_top,max_delays_ns,1
interp_top,period_ns,1
interp_top,power_mw,374.1
interp_top,setup_slack_ns,0.033856
interp_top,synth_cells,18129
interp_top,timed_endpoints,30064
interp_top,wire_length_um,416348
