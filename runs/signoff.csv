name,figure,value
mdet_part,bench_latency_cycles,130
mdet_part,bench_re_interval_cycles,63
mdet_part,cell_area_um2,10094.4
mdet_part,core_area_um2,25586.2
mdet_part,die_area_um2,25799.4
mdet_part,excepted_endpoints,1884
mdet_part,exceptions,12
mdet_part,hold_slack_ns,0.008787
mdet_part,max_delays_ns,10.904
mdet_part,period_ns,0.904
mdet_part,power_mw,51.1832
mdet_part,setup_slack_ns,0.02981
mdet_part,synth_cells,56813
mdet_part,timed_endpoints,51922
mdet_part,wire_length_um,403539
