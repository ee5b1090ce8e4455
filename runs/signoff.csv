name,figure,value
rach_part,bench_window_cycles,533
rach_part,cell_area_um2,11108.4
rach_part,core_area_um2,26142.3
rach_part,die_area_um2,27558.3
rach_part,excepted_endpoints,0
rach_part,exceptions,2
rach_part,hold_slack_ns,0.005016
rach_part,period_ns,0.68
rach_part,power_mw,95.3333
rach_part,setup_slack_ns,0.002059
rach_part,synth_cells,55403
rach_part,timed_endpoints,54052
rach_part,wire_length_um,576680
rach_top,bench_window_cycles,533
rach_top,cell_area_um2,5930.43
rach_top,core_area_um2,106996
rach_top,die_area_um2,196351
rach_top,excepted_endpoints,842
rach_top,exceptions,26
rach_top,hold_slack_ns,0.010357
rach_top,max_delays_ns,10.68
rach_top,period_ns,0.68
rach_top,power_mw,449.731
rach_top,setup_slack_ns,0.016434
rach_top,synth_cells,30236
rach_top,timed_endpoints,38410
rach_top,wire_length_um,457014
