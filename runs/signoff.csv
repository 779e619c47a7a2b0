name,figure,value
otdr,bench_macs_per_cycle,8
otdr,bench_workload_end_ns,18868
otdr,bench_workload_start_ns,3000
otdr,cell_area_um2,10487.3
otdr,core_area_um2,24492.2
otdr,die_area_um2,25891.6
otdr,excepted_endpoints,652
otdr,exceptions,14
otdr,hold_slack_ns,0.011862
otdr,max_delays_ns,1
otdr,period_ns,1
otdr,power_mw,86.5986
otdr,setup_slack_ns,0.02596
otdr,synth_cells,59936
otdr,timed_endpoints,56970
otdr,wire_length_um,320044
otdr_vt,bench_macs_per_cycle,8
otdr_vt,bench_workload_end_ns,18868
otdr_vt,bench_workload_start_ns,3000
otdr_vt,cell_area_um2,10487.3
otdr_vt,core_area_um2,24492.2
otdr_vt,die_area_um2,25891.6
otdr_vt,excepted_endpoints,652
otdr_vt,exceptions,14
otdr_vt,hold_slack_ns,0.011862
otdr_vt,max_delays_ns,1
otdr_vt,period_ns,1
otdr_vt,power_mw,86.4861
otdr_vt,setup_slack_ns,0.012819
otdr_vt,synth_cells,59936
otdr_vt,timed_endpoints,56970
otdr_vt,wire_length_um,320048
