name,figure,value
mdet_part,bench_latency_cycles,130
mdet_part,bench_re_interval_cycles,63
mdet_part,cell_area_um2,9972.76
mdet_part,core_area_um2,25418.2
mdet_part,die_area_um2,25630
mdet_part,excepted_endpoints,1884
mdet_part,exceptions,12
mdet_part,hold_slack_ns,0.009062
mdet_part,max_delays_ns,10.904
mdet_part,period_ns,0.904
mdet_part,power_mw,51.1237
mdet_part,setup_slack_ns,0.030838
mdet_part,synth_cells,55795
mdet_part,timed_endpoints,51922
mdet_part,wire_length_um,407483
mdet_top,bench_latency_cycles,139
mdet_top,bench_latency_min_cycles,139
mdet_top,bench_symbol_cycles,39463
mdet_top,cell_area_um2,8870.72
mdet_top,core_area_um2,259646
mdet_top,die_area_um2,259900
mdet_top,excepted_endpoints,1410
mdet_top,exceptions,12
mdet_top,hold_slack_ns,-0.021008
mdet_top,latency_spread_cycles,0
mdet_top,max_delays_ns,10.904
mdet_top,period_ns,0.904
mdet_top,power_mw,436.609
mdet_top,setup_slack_ns,-0.040156
mdet_top,synth_cells,37431
mdet_top,timed_endpoints,56290
mdet_top,wire_length_um,1.50449e+06
