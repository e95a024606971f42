# the flow's own slack on the paths that the sign-off records compare, from a
# routed build's netlist and SPEF (FLOW_PATHS_RUN, read only)

FLOW_PATHS_RUN ?= $(BUILD)

# the top is timed against the partition views of the same run
FLOW_PATHS_VIEWS = BLOCK_LEFS=$(FLOW_PATHS_RUN)/part/views/mpc_part.lef \
  BLOCK_LIBS_SLOW=$(FLOW_PATHS_RUN)/part/views/mpc_part_slow.lib \
  BLOCK_LIBS_FAST=$(FLOW_PATHS_RUN)/part/views/mpc_part_fast.lib

# $(call flow_paths_level,level,environment)
define flow_paths_level
	@$(2) RUN=$(FLOW_PATHS_RUN) OUT=$(CHECKS)/flow_paths_$(1).rpt \
	  $(PNR) checks/flow_paths.tcl > $(CHECKS)/flow_paths_$(1).log 2>&1 || { tail -n 5 $(CHECKS)/flow_paths_$(1).log; exit 1; }
	@grep -E ' ns$$$$|not timed$$$$' $(CHECKS)/flow_paths_$(1).log | sed "s/^/$(1) /"
endef

.PHONY: flow-paths
flow-paths:
	@mkdir -p $(CHECKS)
	$(call flow_paths_level,part,$(PART_ENV))
	$(call flow_paths_level,top,$(TOP_ENV) $(FLOW_PATHS_VIEWS))
