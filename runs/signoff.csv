name,figure,value
bf_partition,bench_msps_per_antenna,132.81
bf_partition,cell_area_um2,5508.57
bf_partition,core_area_um2,8155.47
bf_partition,die_area_um2,8553.44
bf_partition,excepted_endpoints,258
bf_partition,exceptions,21
bf_partition,hold_slack_ns,0.001839
bf_partition,max_delays_ns,1.50118
bf_partition,period_ns,0.941176
bf_partition,power_mw,13.2921
bf_partition,setup_slack_ns,0.01704
bf_partition,synth_cells,29509
bf_partition,timed_endpoints,28724
bf_partition,wire_length_um,181150
bf_top,bench_msps_per_antenna,132.81
bf_top,cell_area_um2,1464.82
bf_top,core_area_um2,58342.4
bf_top,die_area_um2,60594.9
bf_top,excepted_endpoints,40
bf_top,exceptions,9
bf_top,hold_slack_ns,0.004144
bf_top,max_delays_ns,0.941176
bf_top,period_ns,0.941176
bf_top,power_mw,80.421
bf_top,setup_slack_ns,0.009021
bf_top,synth_cells,6386
bf_top,timed_endpoints,11169
bf_top,wire_length_um,209322
