name,figure,value
igs_est,cell_area_um2,2514.01
igs_est,core_area_um2,13011.9
igs_est,die_area_um2,13562
igs_est,excepted_endpoints,0
igs_est,exceptions,1
igs_est,hold_slack_ns,0.00484
igs_est,period_ns,1
igs_est,power_mw,16.4571
igs_est,setup_slack_ns,0.031149
igs_est,synth_cells,16720
igs_est,timed_endpoints,11630
igs_est,wire_length_um,81534.2
igs_slice,cell_area_um2,2718.5
igs_slice,core_area_um2,10361.1
igs_slice,die_area_um2,10824.2
igs_slice,excepted_endpoints,0
igs_slice,exceptions,1
igs_slice,hold_slack_ns,0.008686
igs_slice,period_ns,1
igs_slice,power_mw,17.3855
igs_slice,setup_slack_ns,0.008698
igs_slice,synth_cells,18753
igs_slice,timed_endpoints,8558
igs_slice,wire_length_um,97234
igs_top,bench_symbol_cycles,3840
igs_top,bench_workload_end_ns,51994
igs_top,cell_area_um2,4803.05
igs_top,core_area_um2,69414.8
igs_top,die_area_um2,69818.4
igs_top,excepted_endpoints,2912
igs_top,exceptions,7
igs_top,hold_slack_ns,0.008303
igs_top,max_delays_ns,1
igs_top,period_ns,1
igs_top,power_mw,102.909
igs_top,setup_slack_ns,0.016841
igs_top,synth_cells,31202
igs_top,timed_endpoints,14534
igs_top,wire_length_um,224110
