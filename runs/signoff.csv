name,figure,value
mpc_part,bench_dump_cycles,512
mpc_part,bench_traffic_end_ns,455640
mpc_part,bench_traffic_start_ns,275683
mpc_part,cell_area_um2,560027
mpc_part,core_area_um2,1.62466e+06
mpc_part,die_area_um2,1.65882e+06
mpc_part,excepted_endpoints,6
mpc_part,exceptions,6
mpc_part,hold_slack_ns,0.072009
mpc_part,period_ns,8.695
mpc_part,power_mw,18.8484
mpc_part,setup_slack_ns,0.002759
mpc_part,synth_cells,27387
mpc_part,timed_endpoints,58799
mpc_part,wire_length_um,2.25475e+06
muang_mpc,bench_dump_cycles,512
muang_mpc,bench_traffic_end_ns,455640
muang_mpc,bench_traffic_start_ns,275683
muang_mpc,cell_area_um2,356584
muang_mpc,core_area_um2,1.64939e+06
muang_mpc,die_area_um2,8.81898e+06
muang_mpc,excepted_endpoints,2660
muang_mpc,exceptions,12
muang_mpc,hold_slack_ns,0.046172
muang_mpc,max_delays_ns,8
muang_mpc,period_ns,8.695
muang_mpc,power_mw,91.5654
muang_mpc,setup_slack_ns,0.178965
muang_mpc,synth_cells,14958
muang_mpc,timed_endpoints,35468
muang_mpc,wire_length_um,2.96558e+06
