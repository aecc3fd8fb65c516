name,figure,value
moers_dms,bench_estimate_cycles,52906
moers_dms,bench_restart_cycles,4
moers_dms,bench_stop_cycles,3
moers_dms,cell_area_um2,1.3923e+06
moers_dms,core_area_um2,4.16479e+06
moers_dms,die_area_um2,4.25952e+06
moers_dms,excepted_endpoints,18120
moers_dms,exceptions,31
moers_dms,hold_slack_ns,0.043567
moers_dms,max_delays_ns,80.885
moers_dms,period_ns,8.333
moers_dms,power_mw,24.7457
moers_dms,setup_slack_ns,1.01847
moers_dms,synth_cells,53286
moers_dms,timed_endpoints,56365
moers_dms,wire_length_um,4.15989e+06
moers_dms-eco,bench_estimate_cycles,52906
moers_dms-eco,bench_restart_cycles,4
moers_dms-eco,bench_stop_cycles,3
moers_dms-eco,cell_area_um2,1.39651e+06
moers_dms-eco,core_area_um2,4.16479e+06
moers_dms-eco,die_area_um2,4.25952e+06
moers_dms-eco,excepted_endpoints,18114
moers_dms-eco,exceptions,31
moers_dms-eco,hold_slack_ns,0.052119
moers_dms-eco,max_delays_ns,80.885
moers_dms-eco,period_ns,8.333
moers_dms-eco,power_mw,24.7542
moers_dms-eco,setup_slack_ns,1.06217
moers_dms-eco,synth_cells,53334
moers_dms-eco,timed_endpoints,56333
moers_dms-eco,wire_length_um,4.22069e+06
