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

TIMED_SHIFT_BENCH = $(SIM_SCAN_BENCH) checks/sim/top_scan_timed_tb.sv

# $(call timed_shift_files,corner or case)
timed_shift_files = $(TIMED_SCAN)/shift_$(1)_chains_pkg.sv $(TIMED_SCAN)/shift_$(1)_chains_names.sv $(TIMED_SHIFT_BENCH)

.PHONY: sim-timed-scan sim-timed-scan-slow sim-timed-scan-fast
sim-timed-scan: sim-timed-scan-slow sim-timed-scan-fast

sim-timed-scan-slow sim-timed-scan-fast: sim-timed-scan-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES)
	@$(call timed_chains,top_scan_timed_tb,$(TIMED_SCAN)/shift_$*_chains)
	@$(call timed_top,sim-timed-scan-$*,$*,$(TIMED_SCAN)/shift_$*.log,$(TIMED_CHAIN_REPORTS),\
	  $(call timed_shift_files,$*),top_scan_timed_tb,scan shift,+input_delay=$(timed_input_delay_$*) +clock_start_ns=100)

# capture at 115 MHz against the same netlists without delays

TIMED_CAPTURE_BENCH = checks/sim/scan_capture.sv checks/sim/top_capture_tb.sv
TIMED_CAPTURE_REFERENCE = $(TIMED_SCAN)/capture_reference.txt
TIMED_CAPTURE_MASK = $(TIMED_SCAN)/memory_cone.txt
TIMED_CAPTURE_FILES = $(TIMED_SCAN)/capture_chains_pkg.sv $(TIMED_SCAN)/capture_chains_names.sv $(TIMED_CAPTURE_BENCH)
TIMED_CAPTURE_INPUTS = $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_CHAIN_REPORTS) checks/sim/top_ports.svh

# registers that the memories' read data reach within the two capture
# edges, which the comparison leaves out
timed_capture_mask = python3 checks/sim/memory_cone.py --liberty $(LIB_SLOW) --top muang_mpc \
  --output $(TIMED_CAPTURE_MASK) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST)

# The zero-delay run writes every unloaded bit, and runs again when the
# content of the netlists, reports or bench changes. Its inputs change 5 ns
# after the edge, as in the other zero-delay benches.
$(TIMED_SCAN)/capture_reference.stamp: FORCE
	$(call stamp,$(TIMED_CAPTURE_INPUTS) $(TIMED_CAPTURE_BENCH) checks/sim/chain_lengths.py checks/sim/memory_cone.py $(LIB_SLOW),)

$(TIMED_CAPTURE_REFERENCE): $(TIMED_SCAN)/capture_reference.stamp
	@rm -f $@
	@$(call sim_check,sim-timed-capture-reference,$(TIMED_SCAN)/capture_reference.log,$(TIMED_CAPTURE_INPUTS),\
	  $(call timed_chains,top_capture_tb,$(TIMED_SCAN)/capture_chains) && $(timed_capture_mask),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_CAPTURE_FILES),\
	  top_capture_tb +input_delay=5 +unload=$@,capture unload)

# $(call timed_capture_plusargs,corner,unload)
timed_capture_plusargs = +input_delay=$(timed_input_delay_$(1)) +clock_start_ns=100 \
  +reference=$(TIMED_CAPTURE_REFERENCE) +mask=$(TIMED_CAPTURE_MASK) +unload=$(2)

.PHONY: sim-timed-capture sim-timed-capture-slow sim-timed-capture-fast sim-timed-capture-reference
sim-timed-capture: sim-timed-capture-slow sim-timed-capture-fast
sim-timed-capture-reference: $(TIMED_CAPTURE_REFERENCE)

sim-timed-capture-slow sim-timed-capture-fast: sim-timed-capture-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES) $(TIMED_CAPTURE_REFERENCE)
	@$(call timed_top,sim-timed-capture-$*,$*,$(TIMED_SCAN)/capture_$*.log,$(TIMED_CAPTURE_REFERENCE) $(TIMED_CAPTURE_MASK) $(TIMED_CHAIN_REPORTS),\
	  $(TIMED_CAPTURE_FILES),top_capture_tb,capture,$(call timed_capture_plusargs,$*,$(TIMED_SCAN)/capture_$*.txt))

# bad cases, each on a copy of a corner's SDF with one wire made longer; a
# case passes only when its run fails on the planted fault and names it

# $(call timed_scan_case,case,corner,bench top,bench files,summary,plusargs,scope,register,pin,ns)
define timed_scan_case
	@mkdir -p $(TIMED_CASES)
	@python3 tests/cases/sim_timed_scan_skew/make_case.py --sdf $(TIMED_SDF)/muang_mpc_$(2).sdf --scope '$(7)' \
	  --instance '$(8)' --pin $(9) --delay $(10) --output $(TIMED_CASES)/$(1).sdf > $(TIMED_CASES)/$(1).out
	@cp $(TIMED_SDF)/muang_mpc_$(2).list $(TIMED_CASES)/$(1).list
	@$(call timed_sim,sim-timed-case,$(TIMED_CASES)/$(1).log,$(TIMED_CAPTURE_INPUTS),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(4),$(3),$(3).dut,\
	  $(TIMED_CASES)/$(1).sdf,$(sdf_values_$(2)),$(5),$(6)) >> $(TIMED_CASES)/$(1).out || true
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
	  +input_delay=$(timed_input_delay_fast) +clock_start_ns=100,u_part1,$(SKEW_CASE_REGISTER),CLK,3)
	$(call timed_scan_verdict,sim_timed_scan_skew,scan+shift:,scan+port+8:+length+878,first+at+position+511,\
	  $(TIMED_CASES)/sim_timed_scan_skew.out)

# A data wire 10 ns late at one register of chain 2, at the slow corner: in
# the 8.695 ns capture the register keeps the bit that it held, which no
# timing check sees and only the comparison does.
LATE_CASE_REGISTER = u_back/u_fit_select/buffer_q[1][0]$$_DFF_PN0_
sim-timed-capture-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES) $(TIMED_CAPTURE_REFERENCE)
	$(call timed_scan_case,sim_timed_capture_late,slow,top_capture_tb,$(TIMED_CAPTURE_FILES),capture,\
	  $(call timed_capture_plusargs,slow,$(TIMED_CASES)/sim_timed_capture_late.txt) +patterns=2,u_part0,$(LATE_CASE_REGISTER),D,10)
	$(call timed_scan_verdict,sim_timed_capture_late,capture:,capture+pattern+1+port+2:,u_part0/$(LATE_CASE_REGISTER),\
	  $(TIMED_CASES)/sim_timed_capture_late.out)
