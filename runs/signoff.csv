name,figure,value
hibbing_etr,bench_mbin_per_s,97.98
hibbing_etr,bench_slice_cycles,163.5
hibbing_etr,cell_area_um2,1.33011e+06
hibbing_etr,core_area_um2,3.60977e+06
hibbing_etr,die_area_um2,3.71718e+06
hibbing_etr,excepted_endpoints,6518
hibbing_etr,exceptions,16
hibbing_etr,hold_slack_ns,0.050547
hibbing_etr,max_delays_ns,28.333
hibbing_etr,period_ns,8.333
hibbing_etr,power_mw,69.5067
hibbing_etr,setup_slack_ns,0.000657
hibbing_etr,synth_cells,127575
hibbing_etr,timed_endpoints,40707
hibbing_etr,wire_length_um,5.32717e+06
