name,figure,value
trs,bench_access_cycles,6
trs,bench_walk_cycles,4092
trs,cell_area_um2,8658.44
trs,core_area_um2,29335
trs,die_area_um2,30100.6
trs,excepted_endpoints,766
trs,exceptions,15
trs,hold_slack_ns,0.003819
trs,max_delays_ns,11.25
trs,period_ns,1.25
trs,power_mw,77.2548
trs,setup_slack_ns,0.040009
trs,synth_cells,51622
trs,timed_endpoints,47279
trs,wire_length_um,643534
trs-1.1,bench_access_cycles,6
trs-1.1,bench_walk_cycles,4092
trs-1.1,cell_area_um2,8928.38
trs-1.1,core_area_um2,29335
trs-1.1,die_area_um2,30100.6
trs-1.1,excepted_endpoints,766
trs-1.1,exceptions,15
trs-1.1,hold_slack_ns,0.004244
trs-1.1,max_delays_ns,11.25
trs-1.1,period_ns,1.25
trs-1.1,power_mw,150.083
trs-1.1,setup_slack_ns,0.065174
trs-1.1,synth_cells,51481
trs-1.1,timed_endpoints,47205
trs-1.1,wire_length_um,682694
