name,figure,value
depth_completion,bench_lane_pixels_per_kcycle,1000
depth_completion,cell_area_um2,13342.8
depth_completion,core_area_um2,42606.8
depth_completion,die_area_um2,44458.3
depth_completion,excepted_endpoints,7292
depth_completion,exceptions,11
depth_completion,hold_slack_ns,0.004445
depth_completion,max_delays_ns,11.122
depth_completion,period_ns,1.122
depth_completion,power_mw,85.6981
depth_completion,setup_slack_ns,0.008156
depth_completion,synth_cells,81483
depth_completion,timed_endpoints,61407
depth_completion,wire_length_um,604269
