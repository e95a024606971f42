# the flow's own slack on the paths that the sign-off records compare, from a
# routed build's netlist and SPEF (FLOW_PATHS_RUN, read only)

FLOW_PATHS_RUN ?= $(BUILD)

.PHONY: flow-paths
flow-paths:
	@mkdir -p $(CHECKS)
	@for level in part top; do \
	  LEVEL=$$level RUN=$(FLOW_PATHS_RUN) OUT=$(CHECKS)/flow_paths_$$level.rpt \
	    $(PNR) checks/flow_paths.tcl > $(CHECKS)/flow_paths_$$level.log 2>&1 || { tail -n 5 $(CHECKS)/flow_paths_$$level.log; exit 1; }; \
	  grep -E ' ns$$|not timed$$' $(CHECKS)/flow_paths_$$level.log | sed "s/^/$$level /"; \
	done
