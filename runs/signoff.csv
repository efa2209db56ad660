name,figure,value
igs_est,all_levels_cells,15514
igs_est,bench_max_symbol_cycles,3840
igs_est,bench_max_workload_end_ns,51994
igs_est,bench_min_symbol_cycles,3840
igs_est,bench_min_workload_end_ns,51994
igs_est,bench_symbol_cycles,3840
igs_est,bench_workload_end_ns,51994
igs_est,branches_percent,99.7685
igs_est,cell_area_um2,2482.29
igs_est,clock_arrival_clk_func_FF_ns,0.159227
igs_est,clock_arrival_clk_func_SS_ns,0.262901
igs_est,clock_arrival_clk_func_TT_ns,0.196059
igs_est,clock_arrival_clk_shift_FF_ns,0.159227
igs_est,clock_arrival_clk_shift_SS_ns,0.262901
igs_est,clock_arrival_clk_shift_TT_ns,0.196059
igs_est,clock_latency_ns,0.262901
igs_est,clock_power_mw,1.71424
igs_est,clock_skew_ns,0.04181
igs_est,clock_slew_ps,26.926
igs_est,combinational_power_mw,1.37263
igs_est,control_mutants_percent,75
igs_est,core_area_um2,13011.9
igs_est,core_height_um,180.36
igs_est,core_width_um,72.144
igs_est,crossings,0
igs_est,die_area_um2,13562
igs_est,die_height_um,182.52
igs_est,die_width_um,74.304
igs_est,drc_stock_markers,9234
igs_est,drc_violations,0
igs_est,excepted_endpoints,0
igs_est,exceptions,2
igs_est,hold_slack_func_FF_ns,0.009641
igs_est,hold_slack_func_SS_ns,0.022067
igs_est,hold_slack_func_TT_ns,0.019862
igs_est,hold_slack_ns,0.009641
igs_est,hold_slack_shift_FF_ns,0.009641
igs_est,hold_slack_shift_SS_ns,0.022067
igs_est,hold_slack_shift_TT_ns,0.019862
igs_est,internal_power_mw,13.6354
igs_est,ir_drop_mv,4.888
igs_est,ir_drop_pct,0.698286
igs_est,leakage_power_mw,0.52853
igs_est,lines_percent,99.7151
igs_est,logic_cells,15514
igs_est,macro_area_um2,4213.44
igs_est,macro_power_mw,22.3003
igs_est,mutants_percent,96.6667
igs_est,pad_power_mw,0
igs_est,period_clk_ns,1
igs_est,period_ns,1
igs_est,placed_cells,18676
igs_est,port_skew_ns,0.0226877
igs_est,power_mw,26.5462
igs_est,registers,2111
igs_est,router_violations,0
igs_est,rtl_simulation_s,4.383
igs_est,sequential_power_mw,1.15898
igs_est,setup_slack_func_FF_ns,0.200858
igs_est,setup_slack_func_SS_ns,0.054441
igs_est,setup_slack_func_TT_ns,0.159393
igs_est,setup_slack_ns,0.054441
igs_est,setup_slack_shift_FF_ns,8.97133
igs_est,setup_slack_shift_SS_ns,8.60412
igs_est,setup_slack_shift_TT_ns,8.84187
igs_est,switching_power_mw,1.38224
igs_est,synth_cells,16690
igs_est,timed_endpoints,9507
igs_est,utilisation_pct,52.0692
igs_est,vias,169493
igs_est,wire_capacitance_FF_pf,12.5731
igs_est,wire_capacitance_SS_pf,12.5731
igs_est,wire_capacitance_TT_pf,12.5731
igs_est,wire_length_M1_um,0
igs_est,wire_length_M2_um,22056.6
igs_est,wire_length_M3_um,42641.8
igs_est,wire_length_M4_um,8544.21
igs_est,wire_length_M5_um,6983.53
igs_est,wire_length_M6_um,887.664
igs_est,wire_length_M7_um,0
igs_est,wire_length_M8_um,0
igs_est,wire_length_M9_um,0
igs_est,wire_length_Pad_um,0
igs_est,wire_length_um,81113.9
igs_est,workload_energy_nj,1589.95
igs_est,workload_ns,59893.8
igs_slice,all_levels_cells,17755
igs_slice,bench_max_symbol_cycles,3840
igs_slice,bench_max_workload_end_ns,51994
igs_slice,bench_min_symbol_cycles,3840
igs_slice,bench_min_workload_end_ns,51994
igs_slice,bench_symbol_cycles,3840
igs_slice,bench_workload_end_ns,51994
igs_slice,branches_percent,98.4127
igs_slice,cell_area_um2,2767.84
igs_slice,clock_arrival_clk_func_FF_ns,0.142524
igs_slice,clock_arrival_clk_func_SS_ns,0.23637
igs_slice,clock_arrival_clk_func_TT_ns,0.175729
igs_slice,clock_arrival_clk_shift_FF_ns,0.142524
igs_slice,clock_arrival_clk_shift_SS_ns,0.23637
igs_slice,clock_arrival_clk_shift_TT_ns,0.175729
igs_slice,clock_latency_ns,0.23637
igs_slice,clock_power_mw,1.70858
igs_slice,clock_skew_ns,0.043235
igs_slice,clock_slew_ps,27.677
igs_slice,combinational_power_mw,4.84323
igs_slice,control_mutants_percent,60
igs_slice,core_area_um2,10361.1
igs_slice,core_height_um,76.14
igs_slice,core_width_um,136.08
igs_slice,crossings,0
igs_slice,die_area_um2,10824.2
igs_slice,die_height_um,78.3
igs_slice,die_width_um,138.24
igs_slice,drc_stock_markers,9441
igs_slice,drc_violations,0
igs_slice,excepted_endpoints,0
igs_slice,exceptions,2
igs_slice,hold_slack_func_FF_ns,0.006545
igs_slice,hold_slack_func_SS_ns,0.026644
igs_slice,hold_slack_func_TT_ns,0.019211
igs_slice,hold_slack_ns,0.006545
igs_slice,hold_slack_shift_FF_ns,0.006545
igs_slice,hold_slack_shift_SS_ns,0.026644
igs_slice,hold_slack_shift_TT_ns,0.019211
igs_slice,internal_power_mw,15.7079
igs_slice,ir_drop_mv,3.559
igs_slice,ir_drop_pct,0.508429
igs_slice,leakage_power_mw,0.528358
igs_slice,lines_percent,98.7879
igs_slice,logic_cells,17755
igs_slice,macro_area_um2,2808.96
igs_slice,macro_power_mw,19.3217
igs_slice,mutants_percent,93.3333
igs_slice,pad_power_mw,0
igs_slice,period_clk_ns,1
igs_slice,period_ns,1
igs_slice,placed_cells,21896
igs_slice,port_skew_ns,0.0211841
igs_slice,power_mw,27.4544
igs_slice,registers,1553
igs_slice,router_violations,0
igs_slice,rtl_simulation_s,4.881
igs_slice,sequential_power_mw,1.58087
igs_slice,setup_slack_func_FF_ns,0.183192
igs_slice,setup_slack_func_SS_ns,0.007674
igs_slice,setup_slack_func_TT_ns,0.145444
igs_slice,setup_slack_ns,0.007674
igs_slice,setup_slack_shift_FF_ns,9.00108
igs_slice,setup_slack_shift_SS_ns,8.63359
igs_slice,setup_slack_shift_TT_ns,8.87267
igs_slice,switching_power_mw,3.21808
igs_slice,synth_cells,18749
igs_slice,timed_endpoints,6993
igs_slice,utilisation_pct,54.274
igs_slice,vias,197337
igs_slice,wire_capacitance_FF_pf,15.8502
igs_slice,wire_capacitance_SS_pf,15.8502
igs_slice,wire_capacitance_TT_pf,15.8502
igs_slice,wire_length_M1_um,0
igs_slice,wire_length_M2_um,32100.4
igs_slice,wire_length_M3_um,36819.5
igs_slice,wire_length_M4_um,16970.1
igs_slice,wire_length_M5_um,4110.4
igs_slice,wire_length_M6_um,9294.62
igs_slice,wire_length_M7_um,0
igs_slice,wire_length_M8_um,0
igs_slice,wire_length_M9_um,0
igs_slice,wire_length_Pad_um,0
igs_slice,wire_length_um,99295
igs_slice,workload_energy_nj,1644.35
igs_slice,workload_ns,59893.8
igs_top,all_levels_cells,114673
igs_top,bench_max_symbol_cycles,3840
igs_top,bench_max_workload_end_ns,51994
igs_top,bench_min_symbol_cycles,3840
igs_top,bench_min_workload_end_ns,51994
igs_top,bench_symbol_cycles,3840
igs_top,bench_workload_end_ns,51994
igs_top,branches_percent,100
igs_top,cell_area_um2,4720.25
igs_top,clock_arrival_clk_func_FF_ns,0.284499
igs_top,clock_arrival_clk_func_SS_ns,0.470185
igs_top,clock_arrival_clk_func_TT_ns,0.351709
igs_top,clock_arrival_clk_shift_FF_ns,0.284499
igs_top,clock_arrival_clk_shift_SS_ns,0.470185
igs_top,clock_arrival_clk_shift_TT_ns,0.351709
igs_top,clock_arrival_pclk_func_FF_ns,0.0422676
igs_top,clock_arrival_pclk_func_SS_ns,0.0672983
igs_top,clock_arrival_pclk_func_TT_ns,0.051368
igs_top,clock_arrival_pclk_shift_FF_ns,0.0422676
igs_top,clock_arrival_pclk_shift_SS_ns,0.0672983
igs_top,clock_arrival_pclk_shift_TT_ns,0.051368
igs_top,clock_latency_ns,0.470185
igs_top,clock_power_mw,4.6296
igs_top,clock_skew_ns,0.05326
igs_top,clock_slew_ps,23.767
igs_top,combinational_power_mw,9.61358
igs_top,control_mutants_percent,95
igs_top,core_area_um2,69414.8
igs_top,core_height_um,185.76
igs_top,core_width_um,373.68
igs_top,crossings,4096
igs_top,die_area_um2,69818.4
igs_top,die_height_um,186.84
igs_top,die_width_um,373.68
igs_top,drc_stock_markers,164475
igs_top,drc_violations,0
igs_top,excepted_endpoints,2912
igs_top,exceptions,8
igs_top,hold_slack_func_FF_ns,0.007692
igs_top,hold_slack_func_SS_ns,0.02465
igs_top,hold_slack_func_TT_ns,0.02135
igs_top,hold_slack_ns,0.007692
igs_top,hold_slack_shift_FF_ns,0.007692
igs_top,hold_slack_shift_SS_ns,0.02465
igs_top,hold_slack_shift_TT_ns,0.02135
igs_top,internal_power_mw,10.3489
igs_top,ir_drop_mv,8.401
igs_top,ir_drop_pct,1.20014
igs_top,leakage_power_mw,0.0744276
igs_top,lines_percent,100
igs_top,logic_cells,28139
igs_top,macro_area_um2,56858.7
igs_top,macro_power_mw,136.364
igs_top,max_delays_ns,1
igs_top,mutants_percent,93.3333
igs_top,pad_power_mw,0
igs_top,period_clk_ns,1
igs_top,period_ns,1
igs_top,period_pclk_ns,10
igs_top,placed_cells,39134
igs_top,port_skew_ns,0.0297304
igs_top,power_mw,152.967
igs_top,registers,2526
igs_top,router_violations,0
igs_top,rtl_simulation_s,4.942
igs_top,sequential_power_mw,2.35995
igs_top,setup_slack_func_FF_ns,0.14307
igs_top,setup_slack_func_SS_ns,0.016597
igs_top,setup_slack_func_TT_ns,0.096846
igs_top,setup_slack_ns,0.016597
igs_top,setup_slack_shift_FF_ns,0.481477
igs_top,setup_slack_shift_SS_ns,0.067117
igs_top,setup_slack_shift_TT_ns,0.335868
igs_top,switching_power_mw,6.17982
igs_top,synth_cells,30848
igs_top,timed_endpoints,12021
igs_top,utilisation_pct,88.9494
igs_top,vias,374798
igs_top,wire_capacitance_FF_pf,39.8407
igs_top,wire_capacitance_SS_pf,39.8407
igs_top,wire_capacitance_TT_pf,39.8407
igs_top,wire_length_M1_um,0
igs_top,wire_length_M2_um,48345.7
igs_top,wire_length_M3_um,59324.6
igs_top,wire_length_M4_um,65922
igs_top,wire_length_M5_um,14948.3
igs_top,wire_length_M6_um,31447.7
igs_top,wire_length_M7_um,1098.75
igs_top,wire_length_M8_um,0
igs_top,wire_length_M9_um,0
igs_top,wire_length_Pad_um,0
igs_top,wire_length_um,221087
igs_top,workload_energy_nj,7953.35
igs_top,workload_ns,51994
