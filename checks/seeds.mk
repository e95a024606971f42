# seed sweep of the benches, outside CI
# make seed-sweep [SWEEP_SEEDS="1 2 ..."] [SWEEP_JOBS=n] [SWEEP_BUDGET=s]

ifndef simulate
include tools/tools.mk
endif
ifndef SWEEP_SIM_OPTIONS
include tools/sweep.mk
endif

BUILD ?= build
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SWEEP ?= $(BUILD)/seeds
SWEEP_SEEDS ?= $(shell seq 1 16)
SWEEP_JOBS ?= 3
SWEEP_BUDGET ?= 300
SWEEP_DESIGN ?= design.json
SWEEP_TABLE ?= runs/seeds.rst
SWEEP_SOURCES ?= .
SWEEP_NAME ?= rtl/ and tb/
SWEEP_TITLE ?= Seed sweep

SWEEP_SRAM = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
S = $(SWEEP_SOURCES)
SWEEP_TOP_FILES = $(S)/rtl/common/*.sv $(S)/rtl/part/*.sv $(S)/rtl/top/*.sv $(S)/tb/cells/*.v $(S)/tb/memory/*.sv $(SWEEP_SRAM) \
  model/mpc_model_pkg.sv $(S)/tb/mpc_tb_pkg.sv $(S)/tb/muang_mpc_tb.sv
SWEEP_PART_FILES = $(S)/rtl/common/*.sv $(S)/rtl/part/*.sv $(S)/tb/cells/*.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SWEEP_SRAM) model/mpc_model_pkg.sv $(S)/tb/mpc_tb_pkg.sv
SWEEP_SCRIPT = python3 checks/seeds.py --design $(SWEEP_DESIGN) --seeds "$(SWEEP_SEEDS)"

# the run list comes from design.json when the sweep starts, so the sub-make
# gets it on its command line, and other targets never read it
.PHONY: seed-sweep seed-sweep-runs
seed-sweep:
	@rm -rf $(SWEEP)
	@mkdir -p $(SWEEP)
	@started=$$(date +%s.%N); \
	runs=$$($(SWEEP_SCRIPT) list) || { echo "seed-sweep: no run list from $(SWEEP_DESIGN)"; exit 1; }; \
	echo "seed-sweep: $$(echo $$runs | wc -w) runs, $(SWEEP_JOBS) side by side, logs in $(SWEEP)"; \
	$(MAKE) --no-print-directory -k -j $(SWEEP_JOBS) seed-sweep-runs SWEEP_RUNS="$$runs"; \
	$(SWEEP_SCRIPT) table --folder $(SWEEP) --output $(SWEEP_TABLE) --budget $(SWEEP_BUDGET) \
	  --jobs $(SWEEP_JOBS) --started $$started --title "$(SWEEP_TITLE)" --sources "$(SWEEP_NAME)"

seed-sweep-runs: $(foreach run,$(SWEEP_RUNS),$(SWEEP)/$(run).status)

# $(call sweep_run,files,top,command that prints the plusargs): one run, its
# log and then its status; the recipe never fails, so that one run cannot stop
# the others, and the table reads the status and the log
sweep_seed_of = $(patsubst .%,%,$(suffix $*))
define sweep_run
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	if plusargs=$$($(3)); then \
	  eval "timeout -k 10 $(SWEEP_BUDGET) $(call simulate,$(SWEEP_SIM_OPTIONS) $(call sweep_seed,$(sweep_seed_of)) $(1),$(2)) \
	    $$plusargs +seed=$(sweep_seed_of)" > $(@:.status=.log) 2>&1; status=$$?; \
	else \
	  echo "ERROR: no plusargs for $(basename $*)" > $(@:.status=.log); status=2; \
	fi; \
	echo "status $$status ms $$(( ($$(date +%s%N) - start) / 1000000 ))" > $@; \
	echo "$(@:$(SWEEP)/%.status=%): status $$status, $$(tail -n 1 $(@:.status=.log))"
endef

sweep_plusargs = $(SWEEP_SCRIPT) plusargs $(basename $*)

$(SWEEP)/top2/%.status:
	$(call sweep_run,$(SWEEP_TOP_FILES),muang_mpc_tb,$(sweep_plusargs))

$(SWEEP)/top3/%.status:
	$(call sweep_run,$(SWEEP_TOP_FILES) checks/seeds_lanes3.sv,seeds_top_lanes3,$(sweep_plusargs))

$(SWEEP)/part2/%.status:
	$(call sweep_run,$(SWEEP_PART_FILES) $(S)/tb/mpc_part_tb.sv,mpc_part_tb,true)

$(SWEEP)/part3/%.status:
	$(call sweep_run,$(SWEEP_PART_FILES) $(S)/tb/mpc_part_lanes3_tb.sv,mpc_part_lanes3_tb,true)
