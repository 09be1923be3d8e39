name,figure,value
bf_partition,bench_msps_per_antenna,132.81
bf_partition,cell_area_um2,4383.93
bf_partition,core_area_um2,6503.85
bf_partition,die_area_um2,6859.83
bf_partition,excepted_endpoints,212
bf_partition,exceptions,19
bf_partition,hold_slack_ns,0.004164
bf_partition,max_delays_ns,1.50118
bf_partition,period_ns,0.941176
bf_partition,power_mw,13.1555
bf_partition,setup_slack_ns,0.0109
bf_partition,synth_cells,25583
bf_partition,timed_endpoints,20332
bf_partition,wire_length_um,163983
bf_top,bench_msps_per_antenna,132.81
bf_top,cell_area_um2,1383.73
bf_top,core_area_um2,49179.2
bf_top,die_area_um2,51235.8
bf_top,excepted_endpoints,40
bf_top,exceptions,9
bf_top,hold_slack_ns,0.001515
bf_top,max_delays_ns,0.941176
bf_top,period_ns,0.941176
bf_top,power_mw,79.6897
bf_top,setup_slack_ns,0.001399
bf_top,synth_cells,6333
bf_top,timed_endpoints,11065
bf_top,wire_length_um,180623
