name,figure,value
trs,bench_access_cycles,6
trs,bench_walk_cycles,4092
trs,cell_area_um2,8926.56
trs,core_area_um2,29335
trs,die_area_um2,30100.6
trs,excepted_endpoints,762
trs,exceptions,15
trs,hold_slack_ns,0.004244
trs,max_delays_ns,11.25
trs,period_ns,1.25
trs,power_mw,150.08
trs,setup_slack_ns,0.065173
trs,synth_cells,51305
trs,timed_endpoints,47201
trs,wire_length_um,682191
