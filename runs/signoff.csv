name,figure,value
moers_dms,bench_estimate_cycles,52906
moers_dms,bench_restart_cycles,4
moers_dms,bench_stop_cycles,3
moers_dms,cell_area_um2,1.38668e+06
moers_dms,core_area_um2,4.58331e+06
moers_dms,die_area_um2,4.6784e+06
moers_dms,excepted_endpoints,18114
moers_dms,exceptions,31
moers_dms,hold_slack_ns,0.07435
moers_dms,max_delays_ns,80.885
moers_dms,period_ns,8.333
moers_dms,power_mw,24.2475
moers_dms,setup_slack_ns,1.07281
moers_dms,synth_cells,53532
moers_dms,timed_endpoints,55645
moers_dms,wire_length_um,4.23605e+06
