name,figure,value
depth_completion,bench_lane_pixels_per_kcycle,1000
depth_completion,cell_area_um2,12696.2
depth_completion,core_area_um2,41463.7
depth_completion,die_area_um2,43290.5
depth_completion,excepted_endpoints,10390
depth_completion,exceptions,11
depth_completion,hold_slack_ns,0.006189
depth_completion,max_delays_ns,11.122
depth_completion,period_ns,1.122
depth_completion,power_mw,85.5832
depth_completion,setup_slack_ns,0.009185
depth_completion,synth_cells,81491
depth_completion,timed_endpoints,61289
depth_completion,wire_length_um,599519
depth_completion-eco,bench_lane_pixels_per_kcycle,1000
depth_completion-eco,cell_area_um2,12724.2
depth_completion-eco,core_area_um2,41463.7
depth_completion-eco,die_area_um2,43290.5
depth_completion-eco,excepted_endpoints,10412
depth_completion-eco,exceptions,11
depth_completion-eco,hold_slack_ns,0.004714
depth_completion-eco,max_delays_ns,11.122
depth_completion-eco,period_ns,1.122
depth_completion-eco,power_mw,86.3219
depth_completion-eco,setup_slack_ns,0.013474
depth_completion-eco,synth_cells,82541
depth_completion-eco,timed_endpoints,61429
depth_completion-eco,wire_length_um,602522
depth_completion_1ghz,bench_lane_pixels_per_kcycle,1000
depth_completion_1ghz,cell_area_um2,12755.8
depth_completion_1ghz,core_area_um2,41463.7
depth_completion_1ghz,die_area_um2,43290.5
depth_completion_1ghz,excepted_endpoints,7620
depth_completion_1ghz,exceptions,14
depth_completion_1ghz,hold_slack_ns,0.00812
depth_completion_1ghz,max_delays_ns,11
depth_completion_1ghz,period_ns,1
depth_completion_1ghz,power_mw,95.4101
depth_completion_1ghz,setup_slack_ns,0.018234
depth_completion_1ghz,synth_cells,81483
depth_completion_1ghz,timed_endpoints,61363
depth_completion_1ghz,wire_length_um,597222
