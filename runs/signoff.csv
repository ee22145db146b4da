name,figure,value
mdet_part,bench_latency_cycles,165
mdet_part,bench_re_interval_cycles,84
mdet_part,cell_area_um2,9155.69
mdet_part,core_area_um2,23759.1
mdet_part,die_area_um2,23963.9
mdet_part,excepted_endpoints,1452
mdet_part,exceptions,12
mdet_part,hold_slack_ns,0.009663
mdet_part,max_delays_ns,10.904
mdet_part,period_ns,0.904
mdet_part,power_mw,48.207
mdet_part,setup_slack_ns,0.025509
mdet_part,synth_cells,49940
mdet_part,timed_endpoints,48856
mdet_part,wire_length_um,368985
mdet_top,bench_correction_cycles,12731
mdet_top,bench_latency_cycles,174
mdet_top,bench_latency_min_cycles,174
mdet_top,bench_symbol_cycles,37794
mdet_top,cell_area_um2,9232.33
mdet_top,core_area_um2,244589
mdet_top,die_area_um2,244836
mdet_top,excepted_endpoints,1516
mdet_top,exceptions,14
mdet_top,hold_slack_ns,0.00525
mdet_top,latency_spread_cycles,0
mdet_top,max_delays_ns,31.948
mdet_top,period_ns,0.904
mdet_top,power_mw,415.525
mdet_top,setup_slack_ns,0.022383
mdet_top,slot_cycles,504053
mdet_top,synth_cells,37138
mdet_top,timed_endpoints,56502
mdet_top,wire_length_um,1.59876e+06
