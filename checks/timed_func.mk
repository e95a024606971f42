# timed functional runs of release 1.2's netlists: the workload on all four
# antennas and the register ring at the slow and the fast corner, each
# compared word for word with the RTL run of the same bench

TIMED_FUNC = $(TIMED)/func
TIMED_FUNC_DUMPS ?= 40
TIMED_FUNC_BENCH = model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv checks/sim/timed_func_tb.sv
TIMED_FUNC_RTL_MODELS = tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_dllrq_1.v $(wildcard tb/memory/*.sv) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

timed_func_args = +test=func +dumps=$(TIMED_FUNC_DUMPS)
timed_ring_args = +test=ring

# $(call timed_rtl,name,log,record,plusargs,summary)
# the same bench on release 1.2's RTL, which the netlist runs are compared with
define timed_rtl
( mkdir -p $(dir $(2)); start=$$(date +%s); rm -f $(3); \
  missing=; \
  for file in $(TIMED_RTL_FILES); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "FAIL $(1): missing$$missing" | tee $(2); exit 1; fi; \
  timeout $(TIMED_BUDGET) $(call simulate,$(SIM_RTL_OPTIONS) $(TIMED_RTL_FILES) $(TIMED_FUNC_RTL_MODELS) \
    $(TIMED_FUNC_BENCH) checks/sim/timed_probe_rtl.sv,timed_func_tb) +corner=rtl +record=$(3) $(4) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note)' $(2); \
  if [ $$status -eq 124 ]; then echo "FAIL $(1): no end within $(TIMED_BUDGET) s"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "FAIL $(1): the simulator ended with status $$status"; exit 1; fi; \
  if grep -q '^FAIL' $(2) || ! grep -q '^PASS $(5):' $(2); then echo "FAIL $(1): see $(2)"; exit 1; fi; \
  echo "PASS $(1): in $$(( $$(date +%s) - start )) s, log $(2)" )
endef

# $(call timed_words,name,reference,record[,--traffic])
timed_words = python3 checks/sim/timed_words.py --name $(1) --reference $(2) --run $(3) $(4)

.PHONY: sim-rtl-func sim-rtl-ring
sim-rtl-func:
	@$(call timed_rtl,sim-rtl-func,$(TIMED_FUNC)/rtl_func.log,$(TIMED_FUNC)/rtl_func.words,$(timed_func_args),func)

sim-rtl-ring:
	@$(call timed_rtl,sim-rtl-ring,$(TIMED_FUNC)/rtl_ring.log,$(TIMED_FUNC)/rtl_ring.words,$(timed_ring_args),ring)

# the netlist run first, then its words against the RTL run's; both run, and
# either failing fails the target
.PHONY: sim-timed-func-slow sim-timed-func-fast sim-timed-ring-slow sim-timed-ring-fast
sim-timed-func-slow sim-timed-func-fast: sim-timed-func-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES) sim-rtl-func
	@rm -f $(TIMED_FUNC)/func_$*.words
	@$(call timed_top,sim-timed-func-$*,$*,$(TIMED_FUNC)/func_$*.log,,\
	  $(TIMED_FUNC_BENCH) checks/sim/timed_probe.sv,timed_func_tb,func,+corner=$* +record=$(TIMED_FUNC)/func_$*.words $(timed_func_args),--scan-disabled); \
	run=$$?; \
	$(call timed_words,sim-timed-func-$*,$(TIMED_FUNC)/rtl_func.words,$(TIMED_FUNC)/func_$*.words,--traffic); words=$$?; \
	[ $$run -eq 0 ] && [ $$words -eq 0 ]

sim-timed-ring-slow sim-timed-ring-fast: sim-timed-ring-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES) sim-rtl-ring
	@rm -f $(TIMED_FUNC)/ring_$*.words
	@$(call timed_top,sim-timed-ring-$*,$*,$(TIMED_FUNC)/ring_$*.log,,\
	  $(TIMED_FUNC_BENCH) checks/sim/timed_probe.sv,timed_func_tb,ring,+corner=$* +record=$(TIMED_FUNC)/ring_$*.words $(timed_ring_args),--scan-disabled); \
	run=$$?; \
	$(call timed_words,sim-timed-ring-$*,$(TIMED_FUNC)/rtl_ring.words,$(TIMED_FUNC)/ring_$*.words); words=$$?; \
	[ $$run -eq 0 ] && [ $$words -eq 0 ]

# the same bench on the netlists without delays, read and driven as the RTL
# is: a third column beside the RTL and the timed runs
.PHONY: sim-zero-func sim-zero-ring
sim-zero-func sim-zero-ring: sim-zero-%: sim-rtl-%
	@rm -f $(TIMED_FUNC)/$*_zero.words
	@$(call sim_check,sim-zero-$*,$(TIMED_FUNC)/$*_zero.log,$(SDF_PART_NETLIST) $(SDF_TOP_NETLIST),true,\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_FUNC_BENCH) checks/sim/timed_probe_rtl.sv,timed_func_tb +corner=rtl +record=$(TIMED_FUNC)/$*_zero.words $(timed_$*_args),$*); \
	run=$$?; \
	$(call timed_words,sim-zero-$*,$(TIMED_FUNC)/rtl_$*.words,$(TIMED_FUNC)/$*_zero.words,$(if $(filter func,$*),--traffic)); words=$$?; \
	[ $$run -eq 0 ] && [ $$words -eq 0 ]

.PHONY: sim-timed-func
sim-timed-func: sim-timed-func-slow sim-timed-func-fast sim-timed-ring-slow sim-timed-ring-fast

# bad inputs: each case passes only when its check fails with the fault named

TIMED_FUNC_CASES = $(TIMED_CASES)/func
TIMED_CASE_DUMPS = 2

# $(call timed_func_verdict,case,output,expected failure lines)
define timed_func_verdict
	@if grep -q '^PASS sim-timed-case:' $(2); then tail -n 20 $(2); echo "$(1): the run passed"; exit 1; fi
	@for line in $(3); do \
	  grep -q "^FAIL $$line" $(2) || { tail -n 20 $(2); echo "$(1): no line 'FAIL $$line' in $(2)"; exit 1; }; \
	done
	@grep -m 8 '^FAIL' $(2); echo "$(1): failed as expected"
endef

# $(call timed_case_run,log,netlist,sdf,plusargs,summary)
timed_case_run = $(call timed_sim,sim-timed-case,$(1),$(SDF_PART_NETLIST) $(2) $(CORE_RESET_REGISTERS),\
  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(2) $(TIMED_FUNC_BENCH) checks/sim/timed_probe.sv,timed_func_tb,timed_func_tb.dut,\
  $(3),max,$(5),+corner=slow $(4),--scan-disabled --held $(CORE_RESET_REGISTERS) --log $(1))

.PHONY: sim-timed-func-cases timed-words-case timed-window-case timed-unknown-case timed-ring-case
sim-timed-func-cases: timed-words-case timed-window-case timed-unknown-case timed-ring-case

# one estimate of the RTL run's record changed
timed-words-case: sim-rtl-func
	@mkdir -p $(TIMED_FUNC_CASES)
	@python3 tests/cases/timed_word_changed/change_word.py --kind est --index 5 \
	  $(TIMED_FUNC)/rtl_func.words $(TIMED_FUNC_CASES)/timed_word_changed.words > $(TIMED_FUNC_CASES)/timed_word_changed.out
	@$(call timed_words,sim-timed-case,$(TIMED_FUNC)/rtl_func.words,$(TIMED_FUNC_CASES)/timed_word_changed.words) \
	  >> $(TIMED_FUNC_CASES)/timed_word_changed.out || true
	$(call timed_func_verdict,timed_word_changed,$(TIMED_FUNC_CASES)/timed_word_changed.out,"sim-timed-case words: est word 5:")

# est_valid 5 ns late at its port
timed-window-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_FUNC_CASES)
	@python3 tests/cases/timed_output_late/delay_port.py --port est_valid --add 5.0 \
	  $(TIMED_SDF)/muang_mpc_slow.sdf $(TIMED_FUNC_CASES)/timed_output_late.sdf > $(TIMED_FUNC_CASES)/timed_output_late.out
	@cp $(TIMED_SDF)/muang_mpc_slow.list $(TIMED_FUNC_CASES)/timed_output_late.list
	@$(call timed_case_run,$(TIMED_FUNC_CASES)/timed_output_late.log,$(SDF_TOP_NETLIST),$(TIMED_FUNC_CASES)/timed_output_late.sdf,\
	  +test=func +dumps=$(TIMED_CASE_DUMPS),func) >> $(TIMED_FUNC_CASES)/timed_output_late.out || true
	$(call timed_func_verdict,timed_output_late,$(TIMED_FUNC_CASES)/timed_output_late.out,"func: est_valid changed")

# the buffer in front of est_data[7] left with an open input
timed-unknown-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_FUNC_CASES)
	@python3 tests/cases/timed_output_open/cut_output.py --port "est_data[7]" --tie open \
	  $(SDF_TOP_NETLIST) $(TIMED_FUNC_CASES)/timed_output_open.v > $(TIMED_FUNC_CASES)/timed_output_open.out
	@$(call timed_case_run,$(TIMED_FUNC_CASES)/timed_output_open.log,$(TIMED_FUNC_CASES)/timed_output_open.v,\
	  $(TIMED_SDF)/muang_mpc_slow.sdf,+test=func +dumps=$(TIMED_CASE_DUMPS),func) >> $(TIMED_FUNC_CASES)/timed_output_open.out || true
	$(call timed_func_verdict,timed_output_open,$(TIMED_FUNC_CASES)/timed_output_open.out,"func: est_data unknown" "func: antenna [0-3]: estimate [0-9]*. [0-9a-fxX]*. matches none expected")

# ring_out_data[7] held low
timed-ring-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_FUNC_CASES)
	@python3 tests/cases/timed_output_open/cut_output.py --port "ring_out_data[7]" --tie 0 \
	  $(SDF_TOP_NETLIST) $(TIMED_FUNC_CASES)/timed_ring_stuck.v > $(TIMED_FUNC_CASES)/timed_ring_stuck.out
	@$(call timed_case_run,$(TIMED_FUNC_CASES)/timed_ring_stuck.log,$(TIMED_FUNC_CASES)/timed_ring_stuck.v,\
	  $(TIMED_SDF)/muang_mpc_slow.sdf,+test=ring,ring) >> $(TIMED_FUNC_CASES)/timed_ring_stuck.out || true
	$(call timed_func_verdict,timed_ring_stuck,$(TIMED_FUNC_CASES)/timed_ring_stuck.out,"ring: ring: .*(bits 0080 differ)" "ring: ring: read of SCRATCH (c002) expected ffffffffffffffff got ff7fff7fff7fff7f")
