name,figure,value
cpe_combiner,bench_four_lane_codes_per_cycle,4.8
cpe_combiner,bench_four_lane_runs_per_cycle,0.98
cpe_combiner,bench_lane_codes_per_cycle,5.97
cpe_combiner,bench_lane_runs_per_cycle,1
cpe_combiner,cell_area_um2,2947.33
cpe_combiner,core_area_um2,7661.5
cpe_combiner,die_area_um2,8045.24
cpe_combiner,excepted_endpoints,0
cpe_combiner,exceptions,4
cpe_combiner,hold_slack_ns,0.007099
cpe_combiner,period_ns,0.9434
cpe_combiner,power_mw,35.9886
cpe_combiner,setup_slack_ns,0.023783
cpe_combiner,synth_cells,19329
cpe_combiner,timed_endpoints,14716
cpe_combiner,wire_length_um,138966
cpe_lane,bench_four_lane_codes_per_cycle,4.8
cpe_lane,bench_four_lane_runs_per_cycle,0.98
cpe_lane,bench_lane_codes_per_cycle,5.97
cpe_lane,bench_lane_runs_per_cycle,1
cpe_lane,cell_area_um2,1361.35
cpe_lane,core_area_um2,10245.7
cpe_lane,die_area_um2,10687.7
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,4
cpe_lane,hold_slack_ns,0.013506
cpe_lane,period_ns,0.9434
cpe_lane,power_mw,35.5753
cpe_lane,setup_slack_ns,0.062817
cpe_lane,synth_cells,9630
cpe_lane,timed_endpoints,6146
cpe_lane,wire_length_um,65767.8
cpe_top,bench_four_lane_codes_per_cycle,4.8
cpe_top,bench_four_lane_runs_per_cycle,0.98
cpe_top,bench_lane_codes_per_cycle,5.97
cpe_top,bench_lane_runs_per_cycle,1
cpe_top,cell_area_um2,7238.9
cpe_top,core_area_um2,88049.2
cpe_top,die_area_um2,89304
cpe_top,excepted_endpoints,712
cpe_top,exceptions,16
cpe_top,hold_slack_ns,0.006533
cpe_top,max_delays_ns,15.9434
cpe_top,period_ns,0.9434
cpe_top,power_mw,196.284
cpe_top,setup_slack_ns,0.009177
cpe_top,synth_cells,27837
cpe_top,timed_endpoints,43908
cpe_top,wire_length_um,530319
