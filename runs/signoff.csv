name,figure,value
otdr,bench_macs_per_cycle,8
otdr,cell_area_um2,10487.3
otdr,core_area_um2,24492.2
otdr,die_area_um2,25891.6
otdr,excepted_endpoints,648
otdr,exceptions,12
otdr,hold_slack_ns,0.011833
otdr,max_delays_ns,1
otdr,period_ns,1
otdr,power_mw,77.9315
otdr,setup_slack_ns,0.025964
otdr,synth_cells,59446
otdr,timed_endpoints,56922
otdr,wire_length_um,318341
otdr_vt,bench_macs_per_cycle,8
otdr_vt,cell_area_um2,10487.3
otdr_vt,core_area_um2,24492.2
otdr_vt,die_area_um2,25891.6
otdr_vt,excepted_endpoints,648
otdr_vt,exceptions,12
otdr_vt,hold_slack_ns,0.011833
otdr_vt,max_delays_ns,1
otdr_vt,period_ns,1
otdr_vt,power_mw,77.8358
otdr_vt,setup_slack_ns,0.026291
otdr_vt,synth_cells,59446
otdr_vt,timed_endpoints,56922
otdr_vt,wire_length_um,318341
