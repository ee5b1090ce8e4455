name,figure,value
rach_part,bench_window_cycles,533
rach_part,cell_area_um2,11106.2
rach_part,core_area_um2,27146.6
rach_part,die_area_um2,28589.2
rach_part,excepted_endpoints,0
rach_part,exceptions,2
rach_part,hold_slack_ns,0.004459
rach_part,period_ns,0.625
rach_part,power_mw,81.6155
rach_part,setup_slack_ns,0.006757
rach_part,synth_cells,56282
rach_part,timed_endpoints,55166
rach_part,wire_length_um,555123
rach_top,bench_window_cycles,533
rach_top,cell_area_um2,5958.32
rach_top,core_area_um2,110630
rach_top,die_area_um2,202983
rach_top,excepted_endpoints,936
rach_top,exceptions,32
rach_top,hold_slack_ns,0.009081
rach_top,max_delays_ns,10.625
rach_top,period_ns,0.625
rach_top,power_mw,385.711
rach_top,setup_slack_ns,0.010219
rach_top,synth_cells,28422
rach_top,timed_endpoints,38016
rach_top,wire_length_um,467779
