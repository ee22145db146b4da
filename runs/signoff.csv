name,figure,value
mdet_part,bench_latency_cycles,165
mdet_part,bench_re_interval_cycles,84
mdet_part,cell_area_um2,9166.78
mdet_part,core_area_um2,23759.1
mdet_part,die_area_um2,23963.9
mdet_part,excepted_endpoints,1488
mdet_part,exceptions,12
mdet_part,hold_slack_ns,0.008525
mdet_part,max_delays_ns,10.904
mdet_part,period_ns,0.904
mdet_part,power_mw,48.5581
mdet_part,setup_slack_ns,0.037608
mdet_part,synth_cells,50206
mdet_part,timed_endpoints,49048
mdet_part,wire_length_um,372756
mdet_top,bench_correction_cycles,12731
mdet_top,bench_latency_cycles,174
mdet_top,bench_latency_min_cycles,174
mdet_top,bench_symbol_cycles,37794
mdet_top,cell_area_um2,9448.04
mdet_top,core_area_um2,244589
mdet_top,die_area_um2,244836
mdet_top,excepted_endpoints,1716
mdet_top,exceptions,14
mdet_top,hold_slack_ns,0.005177
mdet_top,latency_spread_cycles,0
mdet_top,max_delays_ns,31.948
mdet_top,period_ns,0.904
mdet_top,power_mw,418.725
mdet_top,setup_slack_ns,0.007907
mdet_top,slot_cycles,504053
mdet_top,synth_cells,38319
mdet_top,timed_endpoints,57414
mdet_top,wire_length_um,1.62018e+06
