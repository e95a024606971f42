# threads of every run of the simulator, to compile and to run
SIM_THREADS ?= 4

# the simulator on routed netlists: the kit's cell models without their
# timing
SIM_NETLIST_OPTIONS = -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# timed runs: the kit's models with their timing checks, the memories'
# timing shells, the SDF on the design's instance with its interconnect to
# output ports, and every violation written to a report
# $(call timed_simulate,FILES,TOP,min|max,SCOPE,SDF,REPORT)
SIM_TIMED_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -sdf_port_wires
timed_simulate = $(POPPY) sim $(SIM_TIMED_OPTIONS) $(1) --top $(2) -sdf $(3):$(4)=$(5) -sdf_mtm $(3) -tchk_report $(6)

# the simulator's annotation line and violation report in the project's form
SIM_LOG_READER = python3 tools/simlog.py

# the simulator's own runs of a bench on the RTL
SIM_RTL_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
