name,figure,value
interp_stripe,bench_latency_cycles_max,19
interp_stripe,bench_occluded_per_mille,250
interp_stripe,bench_pixels_per_kilocycle,799
interp_stripe,bench_ready_cycles_max,8
interp_stripe,bench_ready_late_cycles_max,0
interp_stripe,bench_refetch_cycles_max,8
interp_stripe,cell_area_um2,8271.48
interp_stripe,core_area_um2,28091.6
interp_stripe,die_area_um2,28868.4
interp_stripe,excepted_endpoints,0
interp_stripe,exceptions,2
interp_stripe,hold_slack_ns,0.010119
interp_stripe,period_ns,1
interp_stripe,power_mw,88.4943
interp_stripe,setup_slack_ns,0.043611
interp_stripe,synth_cells,38511
interp_stripe,timed_endpoints,65399
interp_stripe,wire_length_um,422782
interp_top,bench_beats_per_block,75
interp_top,bench_occluded_per_mille,280
interp_top,bench_pixels_per_kilocycle,3040
interp_top,bench_pixels_per_kilocycle_long_latency,2917
interp_top,bench_port_busy_per_mille,819
interp_top,cell_area_um2,8947.32
interp_top,core_area_um2,170489
interp_top,die_area_um2,172439
interp_top,excepted_endpoints,1616
interp_top,exceptions,16
interp_top,hold_slack_ns,0.010432
interp_top,max_delays_ns,1
interp_top,period_ns,1
interp_top,power_mw,386.236
interp_top,setup_slack_ns,0.053667
interp_top,synth_cells,32261
interp_top,timed_endpoints,61528
interp_top,wire_length_um,779021
