# release 1.2: a metal-only change on release 1.1's routed top
# the RTL and bench patches apply to a copy, which synthesis and the sign-off
# configuration read; the layout change is a script on the routed database

ECO = $(BUILD)/eco
ECO_PATCHES = eco/mpc_bist_seq.patch eco/mpc_tap.patch
ECO_TEST_PATCHES = eco/muang_mpc_tb.patch
ECO_CHANGES = eco/bist_start.tcl
ECO_RTL = $(patsubst %,$(ECO)/%,$(TOP_RTL))

$(ECO)/sources.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard tb/*.sv tb/*.f tb/cells/*.v tb/memory/*) $(ECO_PATCHES) $(ECO_TEST_PATCHES) design.json eco/runs.txt eco/design.py,)

$(ECO)/design.json: $(ECO)/sources.stamp
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)
	@cp -r rtl tb $(ECO)/
	@for patch in $(ECO_PATCHES) $(ECO_TEST_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/design.py --design design.json --folder $(ECO) --runs eco/runs.txt --output $@

$(ECO)/synth.stamp: $(ECO)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SDC_TOP) tools/synth.tcl $(LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)),$(FLOW_SETTINGS) $(SYNTH_EFFORT))

$(ECO)/synth/muang_mpc.v: $(ECO)/synth.stamp
	$(call synthesize,eco,muang_mpc,$(ECO_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part)
	@cat $(ECO)/synth/cell_count.txt

# the change on the routed top with its incremental global route, then the
# top's own detailed routing and finishing stages
$(ECO)/eco.stamp: FORCE | $(BACK_TOP)/final.odb
	$(call stamp,$(BACK_TOP)/final.odb $(ECO_CHANGES) flow/eco.tcl flow/load_corners.tcl flow/settings_top.tcl $(FLOW_COMMON) $(LIB_FAST) $(SDC_TOP) $(ROUTED_VIEWS),$(FLOW_SETTINGS))

$(ECO)/groute.odb: $(ECO)/eco.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@start=$$(date +%s); \
	$(TOP_ENV) ECO_CHANGES=$(ECO_CHANGES) STAGE_INPUT=$(BACK_TOP)/final.odb STAGE_OUTPUT=$@ REPORT_DIR=$(ECO)/reports \
	$(PNR) flow/eco.tcl 2>&1 | tee $(ECO)/logs/eco.log; status=$$?; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/eco.log; exit $$status

$(ECO)/route.stamp: FORCE | $(ECO)/groute.odb
	$(call stamp,$(ECO)/groute.odb flow/route.tcl flow/load_corners.tcl flow/settings_top.tcl $(FLOW_COMMON) $(LIB_FAST) $(SDC_TOP) $(ROUTED_VIEWS),$(FLOW_SETTINGS))

$(ECO)/route.odb: $(ECO)/route.stamp
	@start=$$(date +%s); \
	$(TOP_ENV) STAGE_INPUT=$(ECO)/groute.odb STAGE_OUTPUT=$@ REPORT_DIR=$(ECO)/reports \
	$(PNR) flow/route.tcl 2>&1 | tee $(ECO)/logs/route.log; status=$$?; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/route.log; exit $$status

$(ECO)/finish.stamp: FORCE | $(ECO)/route.odb
	$(call stamp,$(ECO)/route.odb flow/finish.tcl flow/load_corners.tcl flow/settings_top.tcl $(FLOW_COMMON) $(LIB_FAST) $(SDC_TOP) $(ROUTED_VIEWS),$(FLOW_SETTINGS))

# the scan chains are the top's, which the change leaves as they are
$(ECO)/final.odb: $(ECO)/finish.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@cp $(BACK_TOP)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt
	@start=$$(date +%s); \
	$(TOP_ENV) STAGE_INPUT=$(ECO)/route.odb STAGE_OUTPUT=$@ REPORT_DIR=$(ECO)/reports \
	$(PNR) flow/finish.tcl 2>&1 | tee $(ECO)/logs/finish.log; status=$$?; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/logs/finish.log; exit $$status

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.py $(TOP_GDS_INPUTS)
	$(call stream,eco,$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(BACK_PART)/views/mpc_part.lef,$(TOP_GDS_INPUTS))

.PHONY: eco-sources synth-eco back-eco signoff-eco checks-eco equiv-eco
eco-sources: $(ECO)/design.json
synth-eco: $(ECO)/synth/muang_mpc.v
back-eco: $(ECO)/final.gds $(ECO)/synth/muang_mpc.v

# the routed netlist of the ECO against the patched RTL, partitions as black
# boxes, as the top's equivalence check runs on its placed netlist
equiv-eco: back-eco
	$(call equiv_level,eco,muang_mpc,$(ECO_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several,$(ECO)/final.odb)

signoff-eco: back-eco
	signoff run signoff/muang_mpc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/muang_mpc_eco

# the project's own checks on the ECO's layout and the bad cases that read
# it, results apart from release 1.1's; every check runs, and any failure
# fails the target
ECO_CHECKS = $(CHECKS)/eco
ECO_SIM_CHECKS = sim-scan-top sim-reset-top sim-bist-top sim-bist-case sim-bist-alias-case
ECO_STATIC_CHECKS = check-timing check-clocks-top check-hold-area-top check-floorplan-final-top check-ir-top check-tm2-top \
  check-timing-case check-eco-paths
checks-eco: back-eco
	$(call run_all,eco,$(foreach check,$(ECO_SIM_CHECKS),$(check)@sim) $(foreach check,$(ECO_STATIC_CHECKS),$(check)@static))

# setup and hold at every register whose pins the change moves, flat, in
# every mode and corner
.PHONY: check-eco-paths
check-eco-paths: $(PART_SPEFS) $(TOP_SPEFS)
	$(call check_sessions,$(CHECK_TOP)/eco_paths.log,$(FLAT_ENV) ECO_CHANGES=$(ECO_CHANGES) CHECK_NETLIST=$(top_netlist) \
	  CHECK_SPEF=$(CHECK_TOP)/$$corner.spef PART_NETLIST=$(PART_LAYOUT).v PART_SPEF=$(CHECK_PART)/$$corner.spef,checks/eco_paths.tcl,$(CHECK_TOP)/eco_paths/flat)

ECO_SIM_SETTINGS = SIM_TOP_NETLIST=$(ECO)/final.v SIM_LOGS=$(ECO_CHECKS) SIM_CASES=$(ECO_CHECKS)/cases
ECO_STATIC_SETTINGS = TOP_LAYOUT=$(ECO)/final CHECK_TOP=$(ECO_CHECKS)/top CASE_OUT=$(ECO_CHECKS)/cases

.PHONY: $(foreach check,$(ECO_SIM_CHECKS),$(check)@sim) $(foreach check,$(ECO_STATIC_CHECKS),$(check)@static)
$(foreach check,$(ECO_SIM_CHECKS),$(check)@sim): %@sim:
	@$(MAKE) --no-print-directory $* $(ECO_SIM_SETTINGS)

$(foreach check,$(ECO_STATIC_CHECKS),$(check)@static): %@static:
	@$(MAKE) --no-print-directory $* $(ECO_STATIC_SETTINGS)
