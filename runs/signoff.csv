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
atic_1g2,bench_lookup_cycles,4
atic_1g2,bench_pass_cycles,4125
atic_1g2,cell_area_um2,6973.67
atic_1g2,core_area_um2,27385.9
atic_1g2,die_area_um2,27385.9
atic_1g2,excepted_endpoints,8
atic_1g2,exceptions,4
atic_1g2,hold_slack_ns,0.008903
atic_1g2,max_delays_ns,0.416
atic_1g2,period_ns,0.833
atic_1g2,power_mw,70.7407
atic_1g2,setup_slack_ns,0.014062
atic_1g2,synth_cells,49026
atic_1g2,timed_endpoints,26757
atic_1g2,wire_length_um,353833
atic_eco,bench_lookup_cycles,4
atic_eco,bench_pass_cycles,4125
atic_eco,cell_area_um2,6713.04
atic_eco,core_area_um2,26610.8
atic_eco,die_area_um2,26610.8
atic_eco,excepted_endpoints,8
atic_eco,exceptions,4
atic_eco,hold_slack_ns,0.003676
atic_eco,max_delays_ns,0.5
atic_eco,period_ns,1
atic_eco,power_mw,95.0494
atic_eco,setup_slack_ns,0.013729
atic_eco,synth_cells,46670
atic_eco,timed_endpoints,27929
atic_eco,wire_length_um,356854
atic_lp,bench_lookup_cycles,4
atic_lp,bench_pass_cycles,4125
atic_lp,cell_area_um2,7078.78
atic_lp,core_area_um2,27385.9
atic_lp,die_area_um2,27385.9
atic_lp,excepted_endpoints,8
atic_lp,exceptions,4
atic_lp,hold_slack_ns,0.001688
atic_lp,max_delays_ns,0.416
atic_lp,period_ns,0.833
atic_lp,power_mw,63.6431
atic_lp,setup_slack_ns,0.01207
atic_lp,synth_cells,49050
atic_lp,timed_endpoints,26850
atic_lp,wire_length_um,365025
atic_metal,bench_lookup_cycles,4
atic_metal,bench_pass_cycles,4125
atic_metal,cell_area_um2,6718.76
atic_metal,core_area_um2,26610.8
atic_metal,die_area_um2,26610.8
atic_metal,excepted_endpoints,8
atic_metal,exceptions,4
atic_metal,hold_slack_ns,0.00033
atic_metal,max_delays_ns,0.5
atic_metal,period_ns,1
atic_metal,power_mw,95.0165
atic_metal,setup_slack_ns,0.018363
atic_metal,synth_cells,46895
atic_metal,timed_endpoints,27933
atic_metal,wire_length_um,357396
atic_t256,bench_lookup_cycles,4
atic_t256,bench_pass_cycles,4125
atic_t256,cell_area_um2,6930.79
atic_t256,core_area_um2,27385.9
atic_t256,die_area_um2,27385.9
atic_t256,excepted_endpoints,8
atic_t256,exceptions,4
atic_t256,hold_slack_ns,0.003759
atic_t256,max_delays_ns,0.416
atic_t256,period_ns,0.833
atic_t256,power_mw,62.0639
atic_t256,setup_slack_ns,0.017484
atic_t256,synth_cells,47773
atic_t256,timed_endpoints,26839
atic_t256,wire_length_um,380371
