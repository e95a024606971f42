name,figure,value
mpc_part,bench_dump_cycles,512
mpc_part,bench_traffic_end_ns,455648
mpc_part,bench_traffic_start_ns,275683
mpc_part,cell_area_um2,702051
mpc_part,core_area_um2,1.89585e+06
mpc_part,die_area_um2,1.93268e+06
mpc_part,excepted_endpoints,5
mpc_part,exceptions,6
mpc_part,hold_slack_ns,0.044453
mpc_part,period_ns,8.695
mpc_part,power_mw,16.0024
mpc_part,setup_slack_ns,0.814721
mpc_part,synth_cells,32704
mpc_part,timed_endpoints,83012
mpc_part,wire_length_um,2.3694e+06
