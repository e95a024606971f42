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
muang_mpc,cell_area_um2,351322
muang_mpc,core_area_um2,1.64939e+06
muang_mpc,die_area_um2,8.81898e+06
muang_mpc,excepted_endpoints,2660
muang_mpc,exceptions,12
muang_mpc,hold_slack_ns,0.034127
muang_mpc,max_delays_ns,8
muang_mpc,period_ns,8.695
muang_mpc,power_mw,92.2403
muang_mpc,setup_slack_ns,0.331158
muang_mpc,synth_cells,14958
muang_mpc,timed_endpoints,35458
muang_mpc,wire_length_um,2.90049e+06
muang_mpc_eco,bench_dump_cycles,512
muang_mpc_eco,bench_traffic_end_ns,455640
muang_mpc_eco,bench_traffic_start_ns,275683
muang_mpc_eco,cell_area_um2,349303
muang_mpc_eco,core_area_um2,1.64939e+06
muang_mpc_eco,die_area_um2,8.81898e+06
muang_mpc_eco,excepted_endpoints,2662
muang_mpc_eco,exceptions,12
muang_mpc_eco,hold_slack_ns,0.05331
muang_mpc_eco,max_delays_ns,8
muang_mpc_eco,period_ns,8.695
muang_mpc_eco,power_mw,92.6848
muang_mpc_eco,setup_slack_ns,0.377294
muang_mpc_eco,synth_cells,14931
muang_mpc_eco,timed_endpoints,37753
muang_mpc_eco,wire_length_um,2.86443e+06
