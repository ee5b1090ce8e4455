name,figure,value
rach_part,bench_window_cycles,533
rach_part,cell_area_um2,11093
rach_part,core_area_um2,27146.6
rach_part,die_area_um2,28589.2
rach_part,excepted_endpoints,0
rach_part,exceptions,2
rach_part,hold_slack_ns,0.001648
rach_part,period_ns,0.68
rach_part,power_mw,77.3589
rach_part,setup_slack_ns,0.00914
rach_part,synth_cells,57309
rach_part,timed_endpoints,55126
rach_part,wire_length_um,558786
rach_top,bench_window_cycles,533
rach_top,cell_area_um2,5942.27
rach_top,core_area_um2,110630
rach_top,die_area_um2,202983
rach_top,excepted_endpoints,864
rach_top,exceptions,30
rach_top,hold_slack_ns,0.00962
rach_top,max_delays_ns,10.68
rach_top,period_ns,0.68
rach_top,power_mw,366.249
rach_top,setup_slack_ns,0.009471
rach_top,synth_cells,29974
rach_top,timed_endpoints,38448
rach_top,wire_length_um,465280
