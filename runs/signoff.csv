name,figure,value
mpc_part,bench_dump_cycles,512
mpc_part,bench_traffic_end_ns,455648
mpc_part,bench_traffic_start_ns,275683
mpc_part,cell_area_um2,706629
mpc_part,core_area_um2,1.89585e+06
mpc_part,die_area_um2,1.93268e+06
mpc_part,excepted_endpoints,5
mpc_part,exceptions,6
mpc_part,hold_slack_ns,0.071279
mpc_part,period_ns,8.695
mpc_part,power_mw,16.3454
mpc_part,setup_slack_ns,0.989457
mpc_part,synth_cells,32704
mpc_part,timed_endpoints,83012
mpc_part,wire_length_um,2.42595e+06
muang_mpc,bench_dump_cycles,512
muang_mpc,bench_traffic_end_ns,455648
muang_mpc,bench_traffic_start_ns,275683
muang_mpc,cell_area_um2,551988
muang_mpc,core_area_um2,1.77005e+06
muang_mpc,die_area_um2,1.00761e+07
muang_mpc,excepted_endpoints,2698
muang_mpc,exceptions,12
muang_mpc,hold_slack_ns,0.051202
muang_mpc,max_delays_ns,8
muang_mpc,period_ns,8.695
muang_mpc,power_mw,94.9113
muang_mpc,setup_slack_ns,0.044713
muang_mpc,synth_cells,23882
muang_mpc,timed_endpoints,64188
muang_mpc,wire_length_um,3.3186e+06
