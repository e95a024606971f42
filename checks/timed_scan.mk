# timed scan shift and capture of release 1.2's top, on the harness of
# checks/timed.mk

TIMED_SCAN = $(TIMED)/scan
TIMED_CHAIN_REPORTS = $(SIM_PART_CHAINS) $(SIM_TOP_CHAINS)

# The inputs change at the end of the shift mode's 16 ns input window at the
# slow corner and at its start at the fast corner, so that each corner meets
# the bound that it checks.
timed_input_delay_slow = 16
timed_input_delay_fast = 0

# chain lengths, order, names and clock pins for a bench whose design is
# named dut; $(call timed_chains,bench top,output stem)
timed_chains = mkdir -p $(dir $(2)) && \
  python3 checks/sim/chain_lengths.py --level top --part-report $(SIM_PART_CHAINS) --top-report $(SIM_TOP_CHAINS) \
    --scope $(1).dut --output $(2)_pkg.sv --timed $(2)_names.sv > $(2).log 2>&1 || \
  { grep '^FAIL' $(2).log; echo "FAIL $(1): the chain reports were not read, see $(2).log"; exit 1; }

# scan shift through every chain at 40 ns

TIMED_SHIFT_BENCH = $(SIM_SCAN_BENCH) checks/sim/top_scan_timed_tb.sv $(MACRO_MONITOR)

# $(call timed_shift_files,corner or case)
timed_shift_files = $(TIMED_SCAN)/shift_$(1)_chains_pkg.sv $(TIMED_SCAN)/shift_$(1)_chains_names.sv $(TIMED_SHIFT_BENCH)

# $(call timed_shift_plusargs,corner)
timed_shift_plusargs = +input_delay=$(timed_input_delay_$(1)) +clock_start_ns=100 $(SCAN_RESET) $(MACRO_MONITOR_PLUSARGS)

.PHONY: sim-timed-scan sim-timed-scan-slow sim-timed-scan-fast
sim-timed-scan: sim-timed-scan-slow sim-timed-scan-fast

sim-timed-scan-slow sim-timed-scan-fast: sim-timed-scan-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES)
	@$(call timed_chains,top_scan_timed_tb,$(TIMED_SCAN)/shift_$*_chains)
	@$(call timed_top,sim-timed-scan-$*,$*,$(TIMED_SCAN)/shift_$*.log,$(TIMED_CHAIN_REPORTS),\
	  $(call timed_shift_files,$*),top_scan_timed_tb,scan shift,$(call timed_shift_plusargs,$*))
	@$(call monitor_verdict,sim-timed-scan-$*,$(TIMED_SCAN)/shift_$*.log)

# capture at 115 MHz against the same netlists without delays

TIMED_CAPTURE_BENCH = checks/sim/scan_capture.sv checks/sim/top_capture_tb.sv
TIMED_CAPTURE_REFERENCE = $(TIMED_SCAN)/capture_reference.txt
TIMED_CAPTURE_FILES = $(TIMED_SCAN)/capture_chains_pkg.sv $(TIMED_SCAN)/capture_chains_names.sv $(TIMED_CAPTURE_BENCH)
TIMED_CAPTURE_INPUTS = $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_CHAIN_REPORTS) checks/sim/top_ports.svh

# Registers whose bits the comparison leaves out, a file with one name a
# line. None are left out: the memories hold still in scan test, so the
# registers that take their read data capture defined values.
TIMED_CAPTURE_LEFT_OUT ?=
capture_left_out = $(if $(strip $(TIMED_CAPTURE_LEFT_OUT)),+left_out=$(TIMED_CAPTURE_LEFT_OUT))

# The zero-delay run writes every unloaded bit, and runs again when the
# content of the netlists, reports or bench changes. Its inputs change 5 ns
# after the edge, as in the other zero-delay benches.
$(TIMED_SCAN)/capture_reference.stamp: FORCE
	$(call stamp,$(TIMED_CAPTURE_INPUTS) $(TIMED_CAPTURE_BENCH) checks/sim/chain_lengths.py,$(SCAN_RESET))

$(TIMED_CAPTURE_REFERENCE): $(TIMED_SCAN)/capture_reference.stamp
	@rm -f $@
	@$(call sim_check,sim-timed-capture-reference,$(TIMED_SCAN)/capture_reference.log,$(TIMED_CAPTURE_INPUTS),\
	  $(call timed_chains,top_capture_tb,$(TIMED_SCAN)/capture_chains),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_CAPTURE_FILES),\
	  top_capture_tb +input_delay=5 +unload=$@ $(SCAN_RESET),capture unload)

# $(call timed_capture_plusargs,corner,unload)
timed_capture_plusargs = +input_delay=$(timed_input_delay_$(1)) +clock_start_ns=100 \
  +reference=$(TIMED_CAPTURE_REFERENCE) $(capture_left_out) +unload=$(2) $(SCAN_RESET) $(MACRO_MONITOR_PLUSARGS)

.PHONY: sim-timed-capture sim-timed-capture-slow sim-timed-capture-fast sim-timed-capture-reference
sim-timed-capture: sim-timed-capture-slow sim-timed-capture-fast
sim-timed-capture-reference: $(TIMED_CAPTURE_REFERENCE)

sim-timed-capture-slow sim-timed-capture-fast: sim-timed-capture-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES) $(TIMED_CAPTURE_REFERENCE)
	@$(call timed_top,sim-timed-capture-$*,$*,$(TIMED_SCAN)/capture_$*.log,$(TIMED_CAPTURE_REFERENCE) $(TIMED_CAPTURE_LEFT_OUT) $(TIMED_CHAIN_REPORTS),\
	  $(TIMED_CAPTURE_FILES) $(MACRO_MONITOR),top_capture_tb,capture,$(call timed_capture_plusargs,$*,$(TIMED_SCAN)/capture_$*.txt))
	@$(call monitor_verdict,sim-timed-capture-$*,$(TIMED_SCAN)/capture_$*.log)

# the same capture without delays, with the macro monitor, on the final
# netlists and on the scan-inserted netlists of both levels before placement

# $(call zero_capture,check,log,part netlist,top netlist,unload[,plusargs])
define zero_capture
	@$(call sim_check,$(1),$(2),$(3) $(4) $(TIMED_CAPTURE_REFERENCE) $(TIMED_CAPTURE_LEFT_OUT) $(TIMED_CHAIN_REPORTS),true,\
	  $(SIM_TOP_MODELS) $(3) $(4) $(TIMED_CAPTURE_FILES) $(MACRO_MONITOR),\
	  top_capture_tb +input_delay=5 +reference=$(TIMED_CAPTURE_REFERENCE) $(capture_left_out) +unload=$(strip $(5)) \
	  $(SCAN_RESET) $(MACRO_MONITOR_PLUSARGS) $(6),capture)
	@$(call monitor_verdict,$(1),$(2))
endef

SCAN_STAGE = $(TIMED_SCAN)/scan_stage
SCAN_STAGE_NETLISTS = $(SCAN_STAGE)/mpc_part.v $(SCAN_STAGE)/muang_mpc.v
scan_stage_database = $(if $(filter mpc_part,$(1)),$(PART),$(TOP))/scan.odb

# written again on every call, in a second, from the databases as they are
$(SCAN_STAGE)/%.v: FORCE
	@mkdir -p $(@D)
	@[ -f $(call scan_stage_database,$*) ] || { echo "FAIL scan-stage netlist: missing $(call scan_stage_database,$*)"; exit 1; }
	@NETLIST_DB=$(call scan_stage_database,$*) NETLIST_OUT=$@ $(PNR) checks/sim/write_netlist.tcl > $(@:.v=.log) 2>&1 || \
	  { tail -n 20 $(@:.v=.log); echo "FAIL scan-stage netlist: see $(@:.v=.log)"; exit 1; }

.PHONY: sim-capture sim-capture-final sim-capture-scan
sim-capture: sim-capture-final sim-capture-scan

sim-capture-final: $(TIMED_CAPTURE_REFERENCE)
	$(call zero_capture,sim-capture-final,$(TIMED_SCAN)/capture_final.log,$(SDF_PART_NETLIST),$(SDF_TOP_NETLIST),$(TIMED_SCAN)/capture_final.txt)

sim-capture-scan: $(TIMED_CAPTURE_REFERENCE) $(SCAN_STAGE_NETLISTS)
	$(call zero_capture,sim-capture-scan,$(TIMED_SCAN)/capture_scan_stage.log,$(SCAN_STAGE)/mpc_part.v,$(SCAN_STAGE)/muang_mpc.v,\
	  $(TIMED_SCAN)/capture_scan_stage.txt)

# The registers that the memories' read data reach within the two capture
# edges, by query of both netlists, for TIMED_CAPTURE_LEFT_OUT where a
# release that lets a scan load access the memories (1.3 and before) is
# compared as it was.
.PHONY: capture-memory-cone
capture-memory-cone:
	@mkdir -p $(TIMED_SCAN)
	python3 checks/sim/memory_cone.py --liberty $(LIB_SLOW) --top muang_mpc \
	  --output $(TIMED_SCAN)/memory_cone.txt $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST)

# bad cases, each on a copy of a corner's SDF with one wire made longer; a
# case passes only when its run fails on the planted fault and names it

# $(call timed_scan_case,case,corner,bench top,bench files,summary,plusargs,scope,register,pin,ns)
define timed_scan_case
	@mkdir -p $(TIMED_CASES)
	@python3 tests/cases/sim_timed_scan_skew/make_case.py --sdf $(TIMED_SDF)/muang_mpc_$(2).sdf --scope '$(7)' \
	  --instance '$(8)' --pin $(9) --delay $(10) --output $(TIMED_CASES)/$(1).sdf > $(TIMED_CASES)/$(1).out
	@cp $(TIMED_SDF)/muang_mpc_$(2).list $(TIMED_CASES)/$(1).list
	@$(call timed_sim,sim-timed-case,$(TIMED_CASES)/$(1).log,$(TIMED_CAPTURE_INPUTS) $(CORE_RESET_REGISTERS),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(4),$(3),$(3).dut,\
	  $(TIMED_CASES)/$(1).sdf,$(sdf_values_$(2)),$(5),$(6),--held $(CORE_RESET_REGISTERS) --log $(TIMED_CASES)/$(1).log) >> $(TIMED_CASES)/$(1).out || true
endef

# $(call timed_scan_verdict,case,failure lines,failure line that names the fault,fault,output), + for a space
define timed_scan_verdict
	@if grep -q '^PASS sim-timed-case:' $(5); then tail -n 20 $(5); echo "$(1): the run passed"; exit 1; fi
	@$(foreach line,$(2),grep -q -F 'FAIL $(subst +, ,$(line))' $(5) || \
	  { tail -n 20 $(5); echo "$(1): no line 'FAIL $(subst +, ,$(line))' in $(5)"; exit 1; };)
	@grep -F 'FAIL $(subst +, ,$(3))' $(5) | grep -q -F '$(subst +, ,$(4))' || \
	  { tail -n 20 $(5); echo "$(1): no line 'FAIL $(subst +, ,$(3))' names $(subst +, ,$(4))"; exit 1; }
	@grep -E '^(late|FAIL)' $(5) | head -n 12; echo "$(1): failed as expected"
endef

.PHONY: sim-timed-scan-cases sim-timed-scan-case sim-timed-capture-case
sim-timed-scan-cases: sim-timed-scan-case sim-timed-capture-case

# A clock wire 3 ns late at one register of chain 8, at the fast corner: the
# register takes its neighbour's new bit in the same edge, so the chain is
# one short. The bit changes well before the late edge, so no timing check
# fires.
SKEW_CASE_REGISTER = u_back/u_loop_filter/dout_q[15]$$_DFF_PN0_
sim-timed-scan-case: $(TIMED_SDF)/muang_mpc_fast.sdf $(SYNC_STAGES)
	@$(call timed_chains,top_scan_timed_tb,$(TIMED_SCAN)/shift_case_chains)
	$(call timed_scan_case,sim_timed_scan_skew,fast,top_scan_timed_tb,$(call timed_shift_files,case),scan shift,\
	  $(call timed_shift_plusargs,fast),u_part1,$(SKEW_CASE_REGISTER),CLK,3)
	$(call timed_scan_verdict,sim_timed_scan_skew,scan+shift:,scan+port+8:+length+885,first+at+position+513,\
	  $(TIMED_CASES)/sim_timed_scan_skew.out)

# A data wire 10 ns late at one register of chain 2, at the slow corner: in
# the 8.695 ns capture the register keeps the bit that it held, which no
# timing check sees and only the comparison does.
LATE_CASE_REGISTER = u_back/u_fit_select/buffer_q[1][0]$$_DFF_PN0_
sim-timed-capture-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES) $(TIMED_CAPTURE_REFERENCE)
	$(call timed_scan_case,sim_timed_capture_late,slow,top_capture_tb,$(TIMED_CAPTURE_FILES) $(MACRO_MONITOR),capture,\
	  $(call timed_capture_plusargs,slow,$(TIMED_CASES)/sim_timed_capture_late.txt) +patterns=2,u_part0,$(LATE_CASE_REGISTER),D,10)
	$(call timed_scan_verdict,sim_timed_capture_late,capture:,capture+pattern+1+port+2:,u_part0/$(LATE_CASE_REGISTER),\
	  $(TIMED_CASES)/sim_timed_capture_late.out)

# A copy of the top's netlist with model 1's A_MEN on test_mode, so that the
# macro is enabled at every edge of the scan test: the zero-delay capture of
# one pattern must fail with the monitor naming that macro, and on a design
# that holds every enable in test mode it names no other.
MONITOR_CASE_INSTANCE = u_model_lookup/u_model1/u_macro
.PHONY: sim-macro-monitor-case
sim-macro-monitor-case: $(TIMED_CAPTURE_REFERENCE)
	@mkdir -p $(SIM_CASES)
	@python3 tests/cases/macro_monitor_enable/make_case.py --netlist $(SDF_TOP_NETLIST) --instance $(MONITOR_CASE_INSTANCE) \
	  --pin A_MEN --net test_mode --output $(SIM_CASES)/macro_monitor_enable.v > $(SIM_CASES)/macro_monitor_enable.out
	@$(call sim_check,sim-capture-case,$(SIM_CASES)/macro_monitor_enable.log,$(SDF_PART_NETLIST) $(SIM_CASES)/macro_monitor_enable.v,true,\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SIM_CASES)/macro_monitor_enable.v $(TIMED_CAPTURE_FILES) $(MACRO_MONITOR),\
	  top_capture_tb +input_delay=5 +unload=$(SIM_CASES)/macro_monitor_enable.txt +patterns=1 $(SCAN_RESET) $(MACRO_MONITOR_PLUSARGS),\
	  capture unload) >> $(SIM_CASES)/macro_monitor_enable.out || true
	@if grep -q '^PASS macro monitor:' $(SIM_CASES)/macro_monitor_enable.log; then \
	  echo "macro_monitor_enable: the monitor passed"; exit 1; fi
	@grep '^FAIL macro monitor:' $(SIM_CASES)/macro_monitor_enable.log || \
	  { tail -n 20 $(SIM_CASES)/macro_monitor_enable.log; echo "macro_monitor_enable: no line 'FAIL macro monitor:'"; exit 1; }
	@grep -q 'macro monitor: .*$(MONITOR_CASE_INSTANCE) at [0-9.]* ns, an operation with test_mode 1' $(SIM_CASES)/macro_monitor_enable.log || \
	  { echo "macro_monitor_enable: the monitor did not name $(MONITOR_CASE_INSTANCE) in test mode"; exit 1; }
	@grep -o 'macro monitor: .*$(MONITOR_CASE_INSTANCE) at [0-9.]* ns, an operation with test_mode 1' $(SIM_CASES)/macro_monitor_enable.log | head -n 1
	@echo "macro_monitor_enable: failed as expected"
