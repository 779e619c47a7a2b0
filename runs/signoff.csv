name,figure,value
otdr,bench_macs_per_cycle,8
otdr,bench_workload_end_ns,18868
otdr,bench_workload_start_ns,3000
otdr,cell_area_um2,11646.8
otdr,core_area_um2,24492.2
otdr,die_area_um2,25891.6
otdr,excepted_endpoints,664
otdr,exceptions,16
otdr,hold_slack_ns,0.005997
otdr,max_delays_ns,1
otdr,period_ns,1
otdr,power_mw,85.4785
otdr,setup_slack_ns,0.172385
otdr,synth_cells,62048
otdr,timed_endpoints,69154
otdr,wire_length_um,330102
otdr_1200,bench_macs_per_cycle,8
otdr_1200,bench_workload_end_ns,16234.6
otdr_1200,bench_workload_start_ns,3000.73
otdr_1200,cell_area_um2,11646.8
otdr_1200,core_area_um2,24492.2
otdr_1200,die_area_um2,25891.6
otdr_1200,excepted_endpoints,664
otdr_1200,exceptions,16
otdr_1200,hold_slack_ns,0.005997
otdr_1200,max_delays_ns,0.833
otdr_1200,period_ns,0.833
otdr_1200,power_mw,102.251
otdr_1200,setup_slack_ns,0.005385
otdr_1200,synth_cells,62048
otdr_1200,timed_endpoints,69154
otdr_1200,wire_length_um,330102
otdr_1200_vt,bench_macs_per_cycle,8
otdr_1200_vt,bench_workload_end_ns,16234.6
otdr_1200_vt,bench_workload_start_ns,3000.73
otdr_1200_vt,cell_area_um2,11646.8
otdr_1200_vt,core_area_um2,24492.2
otdr_1200_vt,die_area_um2,25891.6
otdr_1200_vt,excepted_endpoints,664
otdr_1200_vt,exceptions,16
otdr_1200_vt,hold_slack_ns,0.0059
otdr_1200_vt,max_delays_ns,0.833
otdr_1200_vt,period_ns,0.833
otdr_1200_vt,power_mw,102.145
otdr_1200_vt,setup_slack_ns,0.00538
otdr_1200_vt,synth_cells,62048
otdr_1200_vt,timed_endpoints,69154
otdr_1200_vt,wire_length_um,330102
otdr_vt,bench_macs_per_cycle,8
otdr_vt,bench_workload_end_ns,18868
otdr_vt,bench_workload_start_ns,3000
otdr_vt,cell_area_um2,11646.8
otdr_vt,core_area_um2,24492.2
otdr_vt,die_area_um2,25891.6
otdr_vt,excepted_endpoints,664
otdr_vt,exceptions,16
otdr_vt,hold_slack_ns,0.0059
otdr_vt,max_delays_ns,1
otdr_vt,period_ns,1
otdr_vt,power_mw,85.3891
otdr_vt,setup_slack_ns,0.17238
otdr_vt,synth_cells,62048
otdr_vt,timed_endpoints,69154
otdr_vt,wire_length_um,330102
