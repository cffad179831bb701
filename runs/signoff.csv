name,figure,value
hibbing_etr,bench_mbin_per_s,97.95
hibbing_etr,bench_slice_cycles,164.5
hibbing_etr,cell_area_um2,1.35205e+06
hibbing_etr,core_area_um2,3.60977e+06
hibbing_etr,die_area_um2,3.71718e+06
hibbing_etr,excepted_endpoints,6400
hibbing_etr,exceptions,16
hibbing_etr,hold_slack_ns,0.043912
hibbing_etr,max_delays_ns,28.333
hibbing_etr,period_ns,8.333
hibbing_etr,power_mw,69.4006
hibbing_etr,setup_slack_ns,-1.31233
hibbing_etr,synth_cells,126906
hibbing_etr,timed_endpoints,40181
hibbing_etr,wire_length_um,5.82106e+06
