name,figure,value
mpc_part,bench_dump_cycles,512
mpc_part,bench_traffic_end_ns,455640
mpc_part,bench_traffic_start_ns,275683
mpc_part,cell_area_um2,567466
mpc_part,core_area_um2,1.62466e+06
mpc_part,die_area_um2,1.65882e+06
mpc_part,excepted_endpoints,6
mpc_part,exceptions,6
mpc_part,hold_slack_ns,0.024501
mpc_part,period_ns,8.695
mpc_part,power_mw,19.132
mpc_part,setup_slack_ns,0.201049
mpc_part,synth_cells,27395
mpc_part,timed_endpoints,59464
mpc_part,wire_length_um,2.23067e+06
muang_mpc,bench_dump_cycles,512
muang_mpc,bench_traffic_end_ns,455640
muang_mpc,bench_traffic_start_ns,275683
muang_mpc,cell_area_um2,350747
muang_mpc,core_area_um2,1.64939e+06
muang_mpc,die_area_um2,8.81898e+06
muang_mpc,excepted_endpoints,2656
muang_mpc,exceptions,12
muang_mpc,hold_slack_ns,0.067763
muang_mpc,max_delays_ns,8
muang_mpc,period_ns,8.695
muang_mpc,power_mw,92.7894
muang_mpc,setup_slack_ns,0.454339
muang_mpc,synth_cells,14958
muang_mpc,timed_endpoints,35460
muang_mpc,wire_length_um,2.91345e+06
