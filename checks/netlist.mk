ifndef SIM_NETLIST_OPTIONS
include tools/netsim.mk
endif

# inputs, the routed netlists and the chain reports of the scan stage
SIM_PART_NETLIST ?= $(PART)/final.v
SIM_TOP_NETLIST ?= $(TOP)/final.v
SIM_PART_CHAINS ?= $(PART)/reports/scan_chains.txt
SIM_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt

SIM_LOGS ?= $(BUILD)/checks
SIM_WORK ?= $(SIM_LOGS)/sim
SIM_CASES = $(BUILD)/checks/cases
SIM_BUDGET ?= 600

# kit models: cells, then memories with their functional core
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sim_memories = $(foreach macro,$(1),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_PART_MODELS = $(SIM_CELLS) $(call sim_memories,$(PART_MACROS))
SIM_TOP_MODELS = $(SIM_CELLS) $(call sim_memories,$(PART_MACROS) $(TOP_MACROS))

# $(call sim_check,check,log,inputs,preparation,files,bench,summary)
# A run passes only if every input is there, the preparation and the
# simulator end normally within the budget, no line reads FAIL, and the
# bench's own summary line is a PASS.
define sim_check
( mkdir -p $(SIM_WORK) $(dir $(2)); start=$$(date +%s); \
  missing=; \
  for file in $(3); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "FAIL $(1): missing$$missing" | tee $(2); exit 1; fi; \
  for file in $(3); do echo "read $$file"; done > $(2); \
  $(4) >> $(2) 2>&1 || { grep -E '^(read|FAIL)' $(2); echo "FAIL $(1): preparation failed, see $(2)"; exit 1; }; \
  timeout $(SIM_BUDGET) $(call simulate,$(SIM_NETLIST_OPTIONS) $(5),$(6)) >> $(2) 2>&1; status=$$?; \
  grep -E '^(read|PASS|FAIL|note)' $(2); \
  if [ $$status -eq 124 ]; then echo "FAIL $(1): no end within $(SIM_BUDGET) s"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "FAIL $(1): the simulator ended with status $$status"; exit 1; fi; \
  if grep -q '^FAIL' $(2) || ! grep -q '^PASS $(7):' $(2); then echo "FAIL $(1): see $(2)"; exit 1; fi; \
  echo "PASS $(1): in $$(( $$(date +%s) - start )) s, log $(2)" )
endef

# scan shift through every chain

SIM_SCAN_BENCH = checks/sim/scan_shift.sv

# the tester's reset in test mode before a shift: cycles of rst_core_n low
# with scan_en low, then high before the first shift edge (Muang-MPC
# interface, section Resets)
SCAN_RESET_LOW ?= 5
SCAN_RESET_HIGH ?= 4
SCAN_RESET = +reset_low=$(SCAN_RESET_LOW) +reset_high=$(SCAN_RESET_HIGH)

# $(call sim_scan_part,log,netlist)
sim_scan_part = $(call sim_check,sim-scan-part,$(1),$(2) $(SIM_PART_CHAINS),\
  python3 checks/sim/chain_lengths.py --level part --part-report $(SIM_PART_CHAINS) --scope part_scan_tb.dut --output $(SIM_WORK)/part_chains_pkg.sv,\
  $(SIM_PART_MODELS) $(2) $(SIM_WORK)/part_chains_pkg.sv $(SIM_SCAN_BENCH) checks/sim/part_scan_tb.sv,part_scan_tb $(SCAN_RESET),scan shift)

# $(call sim_scan_top,log,top netlist)
sim_scan_top = $(call sim_check,sim-scan-top,$(1),$(SIM_PART_NETLIST) $(2) $(SIM_PART_CHAINS) $(SIM_TOP_CHAINS),\
  python3 checks/sim/chain_lengths.py --level top --part-report $(SIM_PART_CHAINS) --top-report $(SIM_TOP_CHAINS) --scope top_scan_tb.dut --output $(SIM_WORK)/top_chains_pkg.sv,\
  $(SIM_TOP_MODELS) $(SIM_PART_NETLIST) $(2) $(SIM_WORK)/top_chains_pkg.sv $(SIM_SCAN_BENCH) checks/sim/top_scan_tb.sv,top_scan_tb $(SCAN_RESET),scan shift)

# every memory macro's pins against the port rules of the macros' datasheet,
# bound into the top's scan and test-mode benches; a run passes only with
# the monitor's own PASS line
MACRO_MONITOR = checks/sim/macro_monitor.sv
MACRO_MONITOR_MACROS = 16
MACRO_MONITOR_PLUSARGS = +macro_monitor_macros=$(MACRO_MONITOR_MACROS)

# $(call monitor_verdict,check,log)
monitor_verdict = grep -q '^PASS macro monitor:' $(2) || { echo "FAIL $(1): no PASS line of the macro monitor in $(2)"; exit 1; }

# reset from an unknown state

# $(call sim_reset_part,log,netlist)
sim_reset_part = $(call sim_check,sim-reset-part,$(1),$(2),true,\
  $(SIM_PART_MODELS) $(2) checks/sim/output_watch.sv checks/sim/part_reset_tb.sv,part_reset_tb,reset)

# the top's benches drive and read every port at the times that the
# constraints give, and run the TAP through one driver
SIM_SIGNATURES = model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv
SIM_PORT_TIMING = checks/sim/port_timing.sv checks/sim/tap_driver.sv

sim_reset_top = $(call sim_check,sim-reset-top,$(1),$(SIM_PART_NETLIST) $(2),true,\
  $(SIM_TOP_MODELS) $(SIM_PART_NETLIST) $(2) $(SIM_SIGNATURES) $(SIM_PORT_TIMING) checks/sim/port_watch.sv checks/sim/top_reset_tb.sv,top_reset_tb,reset)

# memory BIST through the TAP, against the signatures of the reference model

# $(call sim_bist_top,log,top netlist,plusargs)
sim_bist_top = $(call sim_check,sim-bist-top,$(1),$(SIM_PART_NETLIST) $(2),true,\
  $(SIM_TOP_MODELS) $(SIM_PART_NETLIST) $(2) $(SIM_SIGNATURES) $(SIM_PORT_TIMING) checks/sim/top_bist_tb.sv,top_bist_tb $(3),bist)

.PHONY: sim-netlist sim-netlist-part sim-netlist-top sim-scan-part sim-scan-top sim-reset-part sim-reset-top sim-bist-top
sim-netlist: sim-netlist-part sim-netlist-top
sim-netlist-part: sim-scan-part sim-reset-part
sim-netlist-top: sim-scan-top sim-reset-top sim-bist-top

sim-scan-part:
	@$(call sim_scan_part,$(SIM_LOGS)/sim_scan_part.log,$(SIM_PART_NETLIST))

sim-scan-top:
	@$(call sim_scan_top,$(SIM_LOGS)/sim_scan_top.log,$(SIM_TOP_NETLIST))

sim-reset-part:
	@$(call sim_reset_part,$(SIM_LOGS)/sim_reset_part.log,$(SIM_PART_NETLIST))

sim-reset-top:
	@$(call sim_reset_top,$(SIM_LOGS)/sim_reset_top.log,$(SIM_TOP_NETLIST))

sim-bist-top:
	@$(call sim_bist_top,$(SIM_LOGS)/sim_bist_top.log,$(SIM_TOP_NETLIST))

# the top's testbench case bist_test_mode (make sim-bist-test-mode runs it
# on the RTL) on both netlists, with the macro monitor bound: a core reset in
# test mode cuts a BIST run, once started in test mode and once with
# test_mode rising during the run
.PHONY: sim-net-bist-test-mode
sim-net-bist-test-mode:
	@$(call sim_check,sim-net-bist-test-mode,$(SIM_LOGS)/sim_net_bist_test_mode.log,$(SIM_PART_NETLIST) $(SIM_TOP_NETLIST),true,\
	  $(SIM_TOP_MODELS) $(SIM_PART_NETLIST) $(SIM_TOP_NETLIST) $(SIM_SIGNATURES) tb/muang_mpc_tb.sv $(MACRO_MONITOR),\
	  muang_mpc_tb +test=bist_test_mode $(MACRO_MONITOR_PLUSARGS),macro monitor)
	@grep -q '^BENCH PASS$$' $(SIM_LOGS)/sim_net_bist_test_mode.log || \
	  { grep -m 4 '^ERROR' $(SIM_LOGS)/sim_net_bist_test_mode.log; echo "FAIL sim-net-bist-test-mode: no BENCH PASS in $(SIM_LOGS)/sim_net_bist_test_mode.log"; exit 1; }

# stand-in for the top's routed netlist, written from an earlier stage
SIM_TOP_STAGE ?= cts

.PHONY: sim-top-stand-in
sim-top-stand-in: NUM_THREADS = 4
sim-top-stand-in:
	@mkdir -p $(SIM_WORK)
	@NETLIST_DB=$(TOP)/$(SIM_TOP_STAGE).odb NETLIST_OUT=$(SIM_WORK)/top_$(SIM_TOP_STAGE).v $(PNR) checks/sim/write_netlist.tcl \
	  > $(SIM_WORK)/top_$(SIM_TOP_STAGE).log 2>&1 || { tail -20 $(SIM_WORK)/top_$(SIM_TOP_STAGE).log; exit 1; }
	@echo "run the top's checks on it with SIM_TOP_NETLIST=$(SIM_WORK)/top_$(SIM_TOP_STAGE).v"

# bad inputs, each generated from the good netlist; a case passes only when
# its check fails on the fault that the case plants

# $(call sim_case_verdict,case,expected failure lines with + for a space,output)
define sim_case_verdict
	@if ! grep -q '^FAIL sim-' $(3); then tail -n 20 $(3); echo "$(1): the check did not fail"; exit 1; fi
	@$(foreach line,$(2),grep -q '^FAIL $(subst +, ,$(line))' $(3) || \
	  { tail -n 20 $(3); echo "$(1): no line 'FAIL $(subst +, ,$(line))' in $(3)"; exit 1; };)
	@grep -E '^(crossed|cut|stuck|FAIL)' $(3); echo "$(1): failed as expected"
endef

.PHONY: sim-netlist-cases sim-scan-case sim-reset-case sim-bist-case sim-bist-alias-case
sim-netlist-cases: sim-scan-case sim-reset-case sim-bist-case sim-bist-alias-case

sim-scan-case:
	@mkdir -p $(SIM_CASES)
	@python3 tests/cases/sim_scan_crossed/make_case.py --netlist $(SIM_PART_NETLIST) --chains $(SIM_PART_CHAINS) \
	  --output $(SIM_CASES)/sim_scan_crossed.v > $(SIM_CASES)/sim_scan_crossed.out
	@$(call sim_scan_part,$(SIM_CASES)/sim_scan_crossed.log,$(SIM_CASES)/sim_scan_crossed.v) >> $(SIM_CASES)/sim_scan_crossed.out || true
	$(call sim_case_verdict,sim_scan_crossed,scan+port+1: scan+port+3:,$(SIM_CASES)/sim_scan_crossed.out)

sim-reset-case:
	@mkdir -p $(SIM_CASES)
	@python3 tests/cases/sim_reset_cut/make_case.py --netlist $(SIM_PART_NETLIST) --port "bist_pass[0]" \
	  --output $(SIM_CASES)/sim_reset_cut.v > $(SIM_CASES)/sim_reset_cut.out
	@$(call sim_reset_part,$(SIM_CASES)/sim_reset_cut.log,$(SIM_CASES)/sim_reset_cut.v) >> $(SIM_CASES)/sim_reset_cut.out || true
	$(call sim_case_verdict,sim_reset_cut,bist_pass:,$(SIM_CASES)/sim_reset_cut.out)

sim-bist-case:
	@mkdir -p $(SIM_CASES)
	@python3 tests/cases/sim_bist_stuck_bit/make_case.py --netlist $(SIM_TOP_NETLIST) --instance u_model_lookup/u_model1/u_macro \
	  --bit 5 --output $(SIM_CASES)/sim_bist_stuck_bit.v > $(SIM_CASES)/sim_bist_stuck_bit.out
	@$(call sim_bist_top,$(SIM_CASES)/sim_bist_stuck_bit.log,$(SIM_CASES)/sim_bist_stuck_bit.v) >> $(SIM_CASES)/sim_bist_stuck_bit.out || true
	$(call sim_case_verdict,sim_bist_stuck_bit,macro+13+ macro+13:,$(SIM_CASES)/sim_bist_stuck_bit.out)

# the netlist is read as it is, and the bench forces the fault into the kit's memory model
sim-bist-alias-case:
	@mkdir -p $(SIM_CASES)
	@$(call sim_bist_top,$(SIM_CASES)/sim_bist_alias.log,$(SIM_TOP_NETLIST),+fault=alias +fault_macro=1) \
	  > $(SIM_CASES)/sim_bist_alias.out || true
	@for line in "macro 1: signature [0-9a-f]* is the reference model's" "macro 1: pass flag 0, as the reference model"; do \
	  grep "^note $$line" $(SIM_CASES)/sim_bist_alias.out || \
	    { tail -n 20 $(SIM_CASES)/sim_bist_alias.out; echo "sim_bist_alias: no line 'note $$line'"; exit 1; }; \
	done
	$(call sim_case_verdict,sim_bist_alias,macro+1+ macro+1:+pass+flag+0,$(SIM_CASES)/sim_bist_alias.out)
