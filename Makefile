SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
BUILD ?= build

include flow/config.mk
include tools/tools.mk
include flow/backend.mk
include tools/netsim.mk
include checks/netlist.mk
include checks/static.mk
include checks/timed.mk
include checks/sdf_paths.mk
include checks/budgets.mk
include checks/flow_paths.mk
include checks/timed_bist.mk
include checks/timed_func.mk
include checks/timed_scan.mk
include checks/formal/formal.mk
include checks/equiv_release.mk
include tools/mutant_proofs.mk
include checks/formal/mutants/mutants.mk
include checks/fit/fit_compare.mk
include checks/seeds.mk
include flow/handoff.mk
include doc/doc.mk

FLOW_DIR = flow
export FLOW_DIR PLATFORM_DIR TECH_LEF SC_LEF LIB_SLOW LIB_FAST LIB_TYP MODE NUM_THREADS PNR_DONT_USE_CELLS

# content stamps
# a stage runs again when the hashes of its inputs and settings change, not when
# only file dates do, because the build folder can come back with old dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# levels

PART = $(BUILD)/part
TOP = $(BUILD)/top

PART_ENV = LEVEL=part SDC_FILE=$(SDC_PART) \
  MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))" \
  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(PART_MACROS))" \
  MACRO_LIBS_FAST="$(call macro_libs_fast,$(PART_MACROS))" \
  MACRO_LIBS_TYP="$(call macro_libs_typ,$(PART_MACROS))" \
  BLOCK_LEFS= BLOCK_LIBS_SLOW= BLOCK_LIBS_FAST= BLOCK_LIBS_TYP=

TOP_ENV = LEVEL=top SDC_FILE=$(SDC_TOP) \
  MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" \
  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(TOP_MACROS))" \
  MACRO_LIBS_FAST="$(call macro_libs_fast,$(TOP_MACROS))" \
  MACRO_LIBS_TYP="$(call macro_libs_typ,$(TOP_MACROS))" \
  $(ROUTED_VIEWS_ENV)

FLOW_COMMON = flow/load.tcl flow/settings.tcl flow/config.mk $(TECH_LEF) $(SC_LEF) $(LIB_SLOW)
FLOW_SETTINGS = $(MODE) $(DONT_USE_CELLS) $(PNR_DONT_USE_CELLS)

# synthesis

# $(call synthesize,level,design,rtl,sdc,macros,black boxes[,script,folder])
define synthesize
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	TOP=$(2) RESULT_DIR=$(BUILD)/$(1)/$(or $(8),synth) REPORT_DIR=$(BUILD)/$(1)/$(or $(8),synth) \
	RTL_FILES="$(3)" SDC_FILE=$(4) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	MACRO_LIBS_SLOW="$(call macro_libs_slow,$(5))" MACRO_LEFS="$(call macro_lefs,$(5))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(or $(7),$(SYNTH)) 2>&1 | tee $(BUILD)/$(1)/logs/$(or $(8),synth).log; status=$$?; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/$(or $(8),synth).log; exit $$status
endef

PART_RTL = $(RTL_COMMON) $(RTL_PART)
TOP_RTL = $(RTL_COMMON) $(RTL_PART) $(RTL_TOP)

$(PART)/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) $(SDC_PART) tools/synth.tcl $(LIB_SLOW) $(call macro_libs_slow,$(PART_MACROS)),$(FLOW_SETTINGS) $(SYNTH_EFFORT))

$(PART)/synth/mpc_part.v: $(PART)/synth.stamp
	$(call synthesize,part,mpc_part,$(PART_RTL),$(SDC_PART),$(PART_MACROS),)
	@cat $(PART)/synth/cell_count.txt

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(SDC_TOP) tools/synth.tcl $(LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)),$(FLOW_SETTINGS) $(SYNTH_EFFORT))

$(TOP)/synth/muang_mpc.v: $(TOP)/synth.stamp
	$(call synthesize,top,muang_mpc,$(TOP_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part)
	@cat $(TOP)/synth/cell_count.txt

# cells and area by unit, from a synthesis that keeps every module
$(PART)/units/unit_cells.txt: $(PART)/synth.stamp
	$(call synthesize,part,mpc_part,$(PART_RTL),$(SDC_PART),$(PART_MACROS),,$(SYNTH_UNITS),units)

$(TOP)/units/unit_cells.txt: $(TOP)/synth.stamp
	$(call synthesize,top,muang_mpc,$(TOP_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part,$(SYNTH_UNITS),units)

.PHONY: unit-doc
unit-doc: $(PART)/units/unit_cells.txt $(TOP)/units/unit_cells.txt $(PART)/synth/mpc_part.v $(TOP)/synth/muang_mpc.v
	python3 flow/unit_doc.py --part $(PART) --top $(TOP) --output doc/plan_units.rst

# place and route stages

# $(call pnr_stage,level,stage,input,other inputs,output): one script per stage
define pnr_stage
$(BUILD)/$(1)/$(2).stamp: FORCE | $(3) $(4)
	$$(call stamp,$(3) $(4) flow/$(2).tcl flow/settings_$(1).tcl $$(FLOW_COMMON) $$(SDC_$(call upper,$(1))),$$(FLOW_SETTINGS))

$(5): $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $$(@D)
	@start=$$$$(date +%s); \
	$$($(call upper,$(1))_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ REPORT_DIR=$(BUILD)/$(1)/reports \
	$$(PNR) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; status=$$$$?; \
	echo "stage time $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/$(2).log; exit $$$$status
endef

upper = $(if $(filter part,$(1)),PART,TOP)

$(eval $(call pnr_stage,part,floorplan,$(PART)/synth/mpc_part.v,,$(PART)/floorplan.odb))
$(eval $(call pnr_stage,part,pdn,$(PART)/floorplan.odb,,$(PART)/pdn.odb))
$(eval $(call pnr_stage,part,scan,$(PART)/pdn.odb,,$(PART)/scan.odb))
$(eval $(call pnr_stage,part,place,$(PART)/scan.odb,flow/spares.tcl,$(PART)/place.odb))

# the top is placed against the routed partition's views
PART_VIEWS = $(ROUTED_VIEWS)

$(eval $(call pnr_stage,top,floorplan,$(TOP)/synth/muang_mpc.v,$(PART_VIEWS),$(TOP)/floorplan.odb))
$(eval $(call pnr_stage,top,pdn,$(TOP)/floorplan.odb,$(PART_VIEWS),$(TOP)/pdn.odb))
$(eval $(call pnr_stage,top,scan,$(TOP)/pdn.odb,$(PART_VIEWS),$(TOP)/scan.odb))
$(eval $(call pnr_stage,top,place,$(TOP)/scan.odb,$(PART_VIEWS) flow/spares.tcl,$(TOP)/place.odb))

# checks and pictures

CHECK = $(PNR) flow/check_floorplan.tcl

# $(call check_floorplan,level,def,chain report)
define check_floorplan
	$($(call upper,$(1))_ENV) CHECK_DEF=$(2) CHECK_CHAINS=$(3) CHECK_PART_CHAINS=$(PART)/reports/scan_chains.txt \
	  $(CHECK) 2>&1 | tee $(BUILD)/$(1)/logs/check_floorplan.log
endef

.PHONY: check-floorplan check-floorplan-part check-floorplan-top check-floorplan-case
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: $(PART)/place.odb
	$(call check_floorplan,part,$(PART)/place.def,$(PART)/reports/scan_chains.txt)

check-floorplan-top: $(TOP)/place.odb
	$(call check_floorplan,top,$(TOP)/place.def,$(TOP)/reports/scan_chains.txt)

# the case must fail
check-floorplan-case:
	@mkdir -p $(BUILD)/cases
	@if $(PART_ENV) CHECK_DEF=tests/cases/floorplan_rotated_macro/place.def \
	  CHECK_CHAINS=tests/cases/floorplan_rotated_macro/scan_chains.txt \
	  CHECK_LEFS=tests/cases/floorplan_rotated_macro/macros.lef \
	  CHECK_SETTINGS=tests/cases/floorplan_rotated_macro/settings.tcl \
	  $(CHECK) > $(BUILD)/cases/floorplan_rotated_macro.log 2>&1; then \
	  echo "floorplan_rotated_macro: check passed a bad floorplan"; exit 1; \
	else \
	  grep '^FAIL' $(BUILD)/cases/floorplan_rotated_macro.log; echo "floorplan_rotated_macro: failed as expected"; \
	fi

.PHONY: picture
picture: $(PART)/place.png $(TOP)/place.png

$(PART)/place.png: $(PART)/place.odb flow/picture.tcl
	$(PART_ENV) PICTURE_DEF=$(PART)/place.def PICTURE=$@ $(VIEWER) flow/picture.tcl

$(TOP)/place.png: $(TOP)/place.odb flow/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP)/place.def PICTURE=$@ $(VIEWER) flow/picture.tcl

# stage targets

.PHONY: synth-part synth-top floorplan-part pdn-part scan-part place-part
.PHONY: floorplan-top pdn-top scan-top place-top versions clean-part clean-top

synth-part: $(PART)/synth/mpc_part.v
floorplan-part: $(PART)/floorplan.odb
pdn-part: $(PART)/pdn.odb
scan-part: $(PART)/scan.odb
place-part: $(PART)/place.odb

synth-top: $(TOP)/synth/muang_mpc.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb

versions:
	@$(TOOL_VERSIONS)

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# continuous integration and its checks
# ci runs the steps in order and stops at the first failure, or goes on under
# make -k, and a step that does not run counts as failed

CI_STEPS = function flow-part equiv-part early flow-top checks handoff
CI_THREADS = 8
keep_going = $(findstring k,$(firstword -$(MAKEFLAGS)))

.PHONY: ci tools-check ci-function ci-flow-part ci-equiv-part ci-early ci-flow-top ci-checks
ci:
	@passed=0; failed=0; stopped=; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$stopped" ]; then \
	    echo "ci: $$step not run"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step NUM_THREADS=$(CI_THREADS); then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=failed; stopped=$(if $(keep_going),,$$step); \
	  fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function: function-top function-part sim-lanes3 sim-part sim-races sim-bist-test-mode

ci-flow-part: back-part check-floorplan-part

ci-equiv-part: equiv-part

ci-early: early-part early-top

ci-flow-top: back-top check-floorplan-top

# the project's own checks on the routed levels, and on their bad inputs
ci-checks: sim-netlist sim-netlist-cases check-static check-static-cases

# the hand-off views with their read-back, the generated documents' bad
# cases and the partition's budgets against the top; CI runs no whole sign-off and no timed simulation, so sign-off's
# parasitics check writes the SPEF of both levels and the timed runs' writer
# the SDF that the hand-off copies
ci-handoff:
	signoff run signoff/mpc_part.toml --only parasitics -j $(NUM_THREADS) --out $(BUILD)/signoff/mpc_part
	signoff run signoff/$(handoff_top_signoff_$(HANDOFF_TOP)).toml --only parasitics -j $(NUM_THREADS) --out $(HANDOFF_TOP_SIGNOFF)
	$(MAKE) --no-print-directory sdf SDF_TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/final.v SDF_TOP_PARASITICS=$(HANDOFF_TOP_SIGNOFF)/parasitics
	$(MAKE) --no-print-directory handoff handoff-check-cases tap-doc-case check-budgets check-budgets-case

# sources and bench
# the top's bench tests the partition too, so the partition's run leaves it out

.PHONY: function-top function-part
function-top:
	signoff run signoff/muang_mpc.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(BUILD)/signoff/muang_mpc

function-part:
	signoff run signoff/mpc_part.toml --only lock,design -j $(NUM_THREADS) --out $(BUILD)/signoff/mpc_part

# equivalence of a placed level and its RTL
# synthesis runs once more only to write its stages, which guide the check, and
# the check runs in the real folder, since it refuses a path through a link
# the top's partitions are black boxes, and with three clocks its job leaves
# clock crossings to sign-off

EQUIV_BUDGET ?= 600

# $(call equiv_level,level,design,rtl,sdc,macros,black boxes,clocks[,several clocks[,layout]])
define equiv_level
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	$($(call upper,$(1))_ENV) STAGE_INPUT=$(or $(9),$(BUILD)/$(1)/place.odb) STAGE_OUTPUT=$(BUILD)/$(1)/equiv/layout.v NETLIST_COPY=$(BUILD)/$(1)/equiv/in/net.v \
	$(PNR) flow/netlist.tcl > $(BUILD)/$(1)/logs/netlist.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/netlist.log; exit 1; }; \
	TOP=$(2) RESULT_DIR=$(BUILD)/$(1)/equiv/synth REPORT_DIR=$(BUILD)/$(1)/equiv/synth STAGES_DIR=$(BUILD)/$(1)/equiv/in/stages \
	RTL_FILES="$(3)" SDC_FILE=$(4) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	MACRO_LIBS_SLOW="$(call macro_libs_slow,$(5))" MACRO_LEFS="$(call macro_lefs,$(5))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES=$(6) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_STAGES) > $(BUILD)/$(1)/logs/equiv_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equiv_synth.log; exit 1; }; \
	cmp -s $(BUILD)/$(1)/equiv/synth/$(2).v $(BUILD)/$(1)/synth/$(2).v || \
	  echo "note: synthesis gave another netlist this time, so the stages guide the check less"; \
	$(call equiv_reference,$(2),$(LIB_SLOW) $(call macro_libs_slow,$(5)),scan_out,$(BUILD)/$(1)/equiv/in/ref.v,$(BUILD)/$(1)/equiv/ref_findings.txt,$(3),$(6)) \
	  > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }; \
	$(call equiv_job,$(2),$(LIB_SLOW) $(call macro_libs_slow,$(5)),$(7),scan_en=0 test_mode=0,$(NUM_THREADS),$(EQUIV_BUDGET),$(8)) > $(BUILD)/$(1)/equiv/job.yaml; \
	echo "equivalence inputs ready in $$(( $$(date +%s) - start )) s"
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) job.yaml 2>&1 | tee $(abspath $(BUILD)/$(1)/logs/equiv.log)
endef

.PHONY: equiv-part equiv-top
equiv-part: $(PART)/place.odb
	$(call equiv_level,part,mpc_part,$(PART_RTL),$(SDC_PART),$(PART_MACROS),,clk_core)

equiv-top: $(TOP)/place.odb
	$(call equiv_level,top,muang_mpc,$(TOP_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

# early sign-off: constraints and taps on the placed layouts
# signoff's configurations name build/, so the top's run reads the partition's
# views from there and refuses another build folder

.PHONY: early-part early-top
early-part: $(PART)/place.odb
	signoff run signoff/mpc_part.toml --early $(PART)/place.def -j $(NUM_THREADS) --out $(BUILD)/signoff/mpc_part.early

early-top: $(TOP)/place.odb
	@if [ "$$(realpath $(BUILD))" != "$$(realpath -m build)" ]; then \
	  echo "early-top: signoff/muang_mpc.toml reads the partition's views from build/, not from $(BUILD)"; exit 1; \
	fi
	signoff run signoff/muang_mpc.toml --early $(TOP)/place.def -j $(NUM_THREADS) --out $(BUILD)/signoff/muang_mpc.early

# tools on the path, and the kit files that the flow reads

CHECKED_TOOLS = $(TOOL_PROGRAMS) verilator signoff klayout
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(LIB_SLOW) $(LIB_FAST) $(PLATFORM_DIR)/setRC.tcl \
  $(call macro_lefs,$(PART_MACROS) $(TOP_MACROS)) \
  $(call macro_libs_slow,$(PART_MACROS) $(TOP_MACROS)) \
  $(call macro_libs_fast,$(PART_MACROS) $(TOP_MACROS)) \
  $(SDC_HELPER_DIR)/sdc.tcl

tools-check:
	@missing=0; \
	for tool in $(CHECKED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	for variable in PDK_ROOT FLOW_HOME; do \
	  [ -n "$${!variable}" ] || { echo "missing variable: $$variable"; missing=1; }; \
	done; \
	for file in $(KIT_FILES); do \
	  [ -f $$file ] || { echo "missing kit file: $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]

# the README's picture and the plan's: the streamed top with its partitions,
# and the partition alone, from their GDS, reduced to 64 colours
GDS_PICTURE = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds_picture.py \
  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd width=1400
.PHONY: layout-image
layout-image: $(TOP)/final.gds $(PART)/final.gds flow/gds_picture.py
	$(GDS_PICTURE) -rd gds=$(TOP)/final.gds -rd png=$(TOP)/layout.png
	$(GDS_PICTURE) -rd gds=$(PART)/final.gds -rd png=$(PART)/layout.png
	convert $(TOP)/layout.png -resize 720x720 -colors 64 doc/images/layout.png
	convert $(PART)/layout.png -resize 720x720 -colors 64 doc/images/partition.png

# a core reset with test_mode high during a BIST run, started in test mode
# and with test_mode rising during it (Design review, row E10), which
# releases 1.0 to 1.3 fail; the macro monitor watches the memory models'
# pins as well, and sign-off runs it as a step of its own, since its bench
# takes at most 12 runs
TOP_BENCH_FILES = $(RTL_COMMON) $(RTL_PART) $(RTL_TOP) tb/cells/*.v tb/memory/*.sv \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv tb/muang_mpc_tb.sv
.PHONY: sim-bist-test-mode
sim-bist-test-mode:
	@mkdir -p $(BUILD)/sim
	$(call simulate,$(SIM_RTL_OPTIONS) $(TOP_BENCH_FILES) $(MACRO_MONITOR),muang_mpc_tb) +test=bist_test_mode $(MACRO_MONITOR_PLUSARGS) \
	  > $(BUILD)/sim/bist_test_mode.log 2>&1; \
	  status=$$?; grep -E 'Assertion|ERROR' $(BUILD)/sim/bist_test_mode.log | head -n 4; \
	  grep -E '^(BENCH|PASS|FAIL) ' $(BUILD)/sim/bist_test_mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(BUILD)/sim/bist_test_mode.log || \
	    ! grep -q '^PASS macro monitor:' $(BUILD)/sim/bist_test_mode.log; then exit 1; fi

# the partition alone at its default two lanes, NCO buffer full through a core reset
.PHONY: sim-part
sim-part:
	@mkdir -p $(BUILD)/sim
	$(call simulate,rtl/common/*.sv rtl/part/*.sv tb/cells/*.v $(SRAM_MODELS) model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv tb/mpc_part_tb.sv,mpc_part_tb) +seed=5 \
	  > $(BUILD)/sim/part.log 2>&1; \
	  status=$$?; tail -n 2 $(BUILD)/sim/part.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BUILD)/sim/part.log)" != "BENCH PASS" ]; then exit 1; fi

# the partition at three lanes (review case R4), in the simulator's own run
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: sim-lanes3
sim-lanes3:
	@mkdir -p $(BUILD)/sim
	$(call simulate,rtl/common/*.sv rtl/part/*.sv tb/cells/*.v $(SRAM_MODELS) model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv tb/mpc_part_lanes3_tb.sv,mpc_part_lanes3_tb) \
	  > $(BUILD)/sim/lanes3.log 2>&1; \
	  status=$$?; tail -n 2 $(BUILD)/sim/lanes3.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BUILD)/sim/lanes3.log)" != "BENCH PASS" ]; then exit 1; fi

# register writes to GAIN, BLEND and FOLD in every cycle around one dump, at
# two and at three lanes; each run prints a line a register, and both run
# whatever the first gives
PART_BENCH_FILES = rtl/common/*.sv rtl/part/*.sv tb/cells/*.v $(SRAM_MODELS) model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv
.PHONY: sim-races sim-part-races sim-lanes3-races
sim-races:
	@failed=; \
	$(MAKE) --no-print-directory sim-part-races || failed="$$failed part"; \
	$(MAKE) --no-print-directory sim-lanes3-races || failed="$$failed lanes3"; \
	if [ -n "$$failed" ]; then echo "sim-races: failed:$$failed"; exit 1; fi

sim-part-races:
	@mkdir -p $(BUILD)/sim
	$(call simulate,$(PART_BENCH_FILES) tb/mpc_part_tb.sv,mpc_part_tb) +seed=5 +test=register_races \
	  > $(BUILD)/sim/part_races.log 2>&1; \
	  status=$$?; grep -E '^(GAIN|BLEND|FOLD|a lone dump|writes at)' $(BUILD)/sim/part_races.log; tail -n 1 $(BUILD)/sim/part_races.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BUILD)/sim/part_races.log)" != "BENCH PASS" ]; then exit 1; fi

sim-lanes3-races:
	@mkdir -p $(BUILD)/sim
	$(call simulate,$(PART_BENCH_FILES) tb/mpc_part_lanes3_tb.sv,mpc_part_lanes3_tb) +test=register_races \
	  > $(BUILD)/sim/lanes3_races.log 2>&1; \
	  status=$$?; grep -E '^(GAIN|BLEND|FOLD|a lone dump|writes at)' $(BUILD)/sim/lanes3_races.log; tail -n 1 $(BUILD)/sim/lanes3_races.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BUILD)/sim/lanes3_races.log)" != "BENCH PASS" ]; then exit 1; fi

# sign-off: both levels from the RTL to GDS, the sign-off command on each, and
# the project's own checks on the routed levels; every step runs, and any
# failure fails the target
# signoff's configurations name build/, so this runs only there

SIGNOFF_JOBS ?= 8
# --release for the release bars, --record to write the figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-part signoff-top check-budgets check-budgets-case mutants-changed sim-races sim-bist-test-mode sim-netlist sim-netlist-cases sim-net-bist-test-mode \
  check-static check-static-cases sim-timed-signoff

# timed simulations of the final netlists at the slow and fast
# corners, with SDF from the parasitics that sign-off just extracted; the
# runs of a set go side by side, four threads each
TIMED_JOBS ?= 3
TIMED_SIGNOFF = sim-timed-scan-slow sim-timed-scan-fast sim-timed-capture sim-capture sim-timed-func sim-timed-top \
  sim-timed-scan-cases sim-macro-monitor-case sim-timed-func-cases sim-timed-top-cases sim-timed-cases check-sdf-paths \
  check-sdf-paths-case
TIMED_ALL = $(TIMED_SIGNOFF)

.PHONY: sim-timed-signoff sim-timed-all
sim-timed-signoff:
	$(MAKE) --no-print-directory sdf sync-stages core-reset-registers
	$(MAKE) --no-print-directory -j$(TIMED_JOBS) --output-sync=target $(TIMED_SIGNOFF)

sim-timed-all:
	$(MAKE) --no-print-directory sdf sync-stages core-reset-registers
	$(MAKE) --no-print-directory -j$(TIMED_JOBS) --output-sync=target $(TIMED_ALL)

.PHONY: signoff signoff-part signoff-top
signoff:
	@if [ "$$(realpath $(BUILD))" != "$$(realpath -m build)" ]; then \
	  echo "signoff: the sign-off configurations read build/, not $(BUILD)"; exit 1; \
	fi
	@failed=; start=$$(date +%s); \
	echo "signoff: build"; \
	$(MAKE) --no-print-directory back-top || failed="$$failed build"; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -n "$$failed" ] && [ "$${failed# build}" != "$$failed" ]; then \
	    echo "signoff: $$step not run, the build failed"; failed="$$failed $$step"; continue; \
	  fi; \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-part: back-part
	signoff run signoff/mpc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mpc_part

signoff-top: back-top
	signoff run signoff/muang_mpc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/muang_mpc

# mutants drawn only on the units whose logic changed since release 1.3, and
# on the modules above them, at each level with the level's own benches and bars
MUTANTS_SINCE ?= 8f2ab24
.PHONY: mutants-changed mutants-changed-part mutants-changed-top
# both draws run whatever the first gives, and either failing fails the target
mutants-changed:
	@failed=; \
	$(MAKE) --no-print-directory mutants-changed-part || failed="$$failed part"; \
	$(MAKE) --no-print-directory mutants-changed-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "mutants-changed: failed:$$failed"; exit 1; fi

mutants-changed-part:
	python3 checks/mutants_changed.py --design designs/mpc_part.json --base signoff/mpc_part.toml \
	  --since $(MUTANTS_SINCE) --output $(BUILD)/mutants/mutants_part.toml
	signoff run $(BUILD)/mutants/mutants_part.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants_part

mutants-changed-top:
	python3 checks/mutants_changed.py --design design.json --base signoff/muang_mpc.toml \
	  --since $(MUTANTS_SINCE) --output $(BUILD)/mutants/mutants_top.toml
	signoff run $(BUILD)/mutants/mutants_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants_top
