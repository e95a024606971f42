# the simulator on routed netlists: the kit's cell models without their
# timing, four threads to compile and to run
SIM_NETLIST_OPTIONS = -nospecify --threads 4 --build-threads 4
