name,figure,value
atic,bench_lookup_cycles,4
atic,bench_pass_cycles,4125
atic,cell_area_um2,6544.74
atic,core_area_um2,26610.8
atic,die_area_um2,26610.8
atic,excepted_endpoints,8
atic,exceptions,4
atic,hold_slack_ns,0.003416
atic,max_delays_ns,0.5
atic,period_ns,1
atic,power_mw,94.7935
atic,setup_slack_ns,0.033347
atic,synth_cells,39916
atic,timed_endpoints,27645
atic,wire_length_um,341442
