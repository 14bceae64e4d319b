name,figure,value
cpe_lane,bench_four_lane_codes_per_cycle,4
cpe_lane,bench_lane_codes_per_cycle,5.96
cpe_lane,bench_lane_runs_per_cycle,0.99
cpe_lane,cell_area_um2,1352.53
cpe_lane,core_area_um2,10245.7
cpe_lane,die_area_um2,10687.7
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,4
cpe_lane,hold_slack_ns,0.006788
cpe_lane,period_ns,0.9434
cpe_lane,power_mw,36.0422
cpe_lane,setup_slack_ns,0.082374
cpe_lane,synth_cells,9514
cpe_lane,timed_endpoints,6086
cpe_lane,wire_length_um,65457.1
