name,figure,value
mpc_part,bench_dump_cycles,512
mpc_part,bench_traffic_end_ns,455648
mpc_part,bench_traffic_start_ns,275683
mpc_part,cell_area_um2,715884
mpc_part,core_area_um2,1.89585e+06
mpc_part,die_area_um2,1.93268e+06
mpc_part,excepted_endpoints,5
mpc_part,exceptions,6
mpc_part,hold_slack_ns,0.085277
mpc_part,period_ns,8.695
mpc_part,power_mw,22.9108
mpc_part,setup_slack_ns,0.856645
mpc_part,synth_cells,32704
mpc_part,timed_endpoints,83012
mpc_part,wire_length_um,2.42324e+06
muang_mpc,bench_dump_cycles,512
muang_mpc,bench_traffic_end_ns,455648
muang_mpc,bench_traffic_start_ns,275683
muang_mpc,cell_area_um2,556705
muang_mpc,core_area_um2,1.77005e+06
muang_mpc,die_area_um2,1.00761e+07
muang_mpc,excepted_endpoints,2678
muang_mpc,exceptions,12
muang_mpc,hold_slack_ns,0.034148
muang_mpc,max_delays_ns,8
muang_mpc,period_ns,8.695
muang_mpc,power_mw,121.318
muang_mpc,setup_slack_ns,0.431611
muang_mpc,synth_cells,23882
muang_mpc,timed_endpoints,64178
muang_mpc,wire_length_um,3.3526e+06
