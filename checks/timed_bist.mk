# timed runs of release 1.2's final netlists at both corners: memory BIST
# through the TAP, reset from unknown, and the TAP procedure's vector file

TIMED_TOP_BENCH = $(SIM_SIGNATURES) $(SIM_PORT_TIMING)
TAP_VECTORS ?= doc/tap/bist_vectors.txt
TIMED_BIST_CASES = $(TIMED_CASES)

# the failing run: bit 45 of word 300 stuck at 1 in u_part3's shape memory
FAULT_MACRO = 9
TIMED_BIST_FAULT = +fault=stuck1 +fault_macro=$(FAULT_MACRO)

TIMED_BIST_TARGETS = $(foreach corner,$(TIMED_CORNERS),sim-timed-bist-$(corner) sim-timed-bist-fault-$(corner) \
  sim-timed-reset-$(corner) sim-timed-tap-$(corner))
TIMED_BIST_CASE_TARGETS = sim-timed-reset-case sim-timed-tap-case sim-timed-window-case

.PHONY: sim-timed-top sim-timed-top-cases $(TIMED_BIST_TARGETS) $(TIMED_BIST_CASE_TARGETS)
sim-timed-top: $(TIMED_BIST_TARGETS)
sim-timed-top-cases: $(TIMED_BIST_CASE_TARGETS)

# memory BIST through the TAP, every macro against the reference model's signature

TIMED_BIST_BENCH = $(TIMED_TOP_BENCH) checks/sim/top_bist_tb.sv

sim-timed-bist-slow sim-timed-bist-fast: sim-timed-bist-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES)
	@$(call timed_top,sim-timed-bist-$*,$*,$(TIMED)/bist_$*.log,,$(TIMED_BIST_BENCH),top_bist_tb,bist,+corner=$*)

# passes only when the run fails on the planted macro alone, with the
# signature and pass flag that the reference model gives for the fault, and
# the annotation and timing checks pass
sim-timed-bist-fault-slow sim-timed-bist-fault-fast: sim-timed-bist-fault-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES)
	@$(call timed_top,sim-timed-bist-fault-$*,$*,$(TIMED)/bist_fault_$*.log,,$(TIMED_BIST_BENCH),top_bist_tb,bist,\
	  +corner=$* $(TIMED_BIST_FAULT)) > $(TIMED)/bist_fault_$*.out || true
	@python3 checks/sim/case_verdict.py --case sim-timed-bist-fault-$* --output $(TIMED)/bist_fault_$*.out \
	  --require 'FAIL macro $(FAULT_MACRO) \(.*\): signature [0-9a-f]+, expected' \
	  --require 'FAIL macro $(FAULT_MACRO): pass flag 0' \
	  --require 'note macro $(FAULT_MACRO): signature [0-9a-f]+ is the reference model.s for the planted fault' \
	  --require 'note macro $(FAULT_MACRO): pass flag 0, as the reference model gives' \
	  --require 'PASS sim-timed-bist-fault-$* annotation:' --require 'PASS sim-timed-bist-fault-$* timing checks:' \
	  --count '15:PASS macro [0-9]+ \(' \
	  --allow 'FAIL MBIST_STATUS [0-9a-f]+: all-pass bit 0' --allow 'FAIL bist: 3 failures' --allow 'FAIL sim-timed-bist-fault-$*: see'

# reset from unknown, every output and register that the interface defines after it

TIMED_RESET_BENCH = $(TIMED_TOP_BENCH) checks/sim/port_watch.sv checks/sim/top_reset_tb.sv

sim-timed-reset-slow sim-timed-reset-fast: sim-timed-reset-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES)
	@$(call timed_top,sim-timed-reset-$*,$*,$(TIMED)/reset_$*.log,,$(TIMED_RESET_BENCH),top_reset_tb,reset,+corner=$*)

# the TAP procedure's vector file, every expected tdo bit

TIMED_TAP_BENCH = $(SIM_PORT_TIMING) checks/sim/top_tap_vectors_tb.sv

sim-timed-tap-slow sim-timed-tap-fast: sim-timed-tap-%: $(TIMED_SDF)/muang_mpc_%.sdf $(SYNC_STAGES) $(TAP_VECTORS)
	@$(call timed_top,sim-timed-tap-$*,$*,$(TIMED)/tap_$*.log,$(TAP_VECTORS),$(TIMED_TAP_BENCH),top_tap_vectors_tb,tap vectors,\
	  +corner=$* +vectors=$(TAP_VECTORS))

# bad cases at the slow corner, each written at run time; each passes only
# when its check fails with the fault named

# nco_valid's output buffer fed from a constant 1: known, but not the 0 of the interface
RESET_VALUE_CASE = $(TIMED_BIST_CASES)/sim_reset_value
sim-timed-reset-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_BIST_CASES)
	@python3 tests/cases/sim_reset_value/make_case.py --netlist $(SDF_TOP_NETLIST) --port nco_valid \
	  --output $(RESET_VALUE_CASE).v > $(RESET_VALUE_CASE).out
	@$(call timed_sim,sim-timed-reset-case,$(RESET_VALUE_CASE).log,$(SDF_PART_NETLIST) $(RESET_VALUE_CASE).v $(CORE_RESET_REGISTERS),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(RESET_VALUE_CASE).v $(TIMED_RESET_BENCH),top_reset_tb,top_reset_tb.dut,\
	  $(TIMED_SDF)/muang_mpc_slow.sdf,$(sdf_values_slow),reset,+corner=slow,--held $(CORE_RESET_REGISTERS) --log $(RESET_VALUE_CASE).log) >> $(RESET_VALUE_CASE).out || true
	@python3 checks/sim/case_verdict.py --case sim_reset_value --output $(RESET_VALUE_CASE).out \
	  --require 'FAIL nco_valid: [0-9]+ of [0-9]+ samples wrong' --require 'PASS est_valid:' \
	  --allow 'FAIL reset: 1 failures' --allow 'FAIL sim-timed-reset-case: see'

# one expected tdo bit of step 13, the signature of macro 0, inverted
TAP_FLIPPED_CASE = $(TIMED_BIST_CASES)/sim_tap_flipped
sim-timed-tap-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES) $(TAP_VECTORS)
	@mkdir -p $(TIMED_BIST_CASES)
	@python3 tests/cases/sim_tap_flipped/make_case.py --vectors $(TAP_VECTORS) --step 13 \
	  --output $(TAP_FLIPPED_CASE).txt > $(TAP_FLIPPED_CASE).out
	@$(call timed_top,sim-timed-tap-case,slow,$(TAP_FLIPPED_CASE).log,$(TAP_FLIPPED_CASE).txt,$(TIMED_TAP_BENCH),top_tap_vectors_tb,tap vectors,\
	  +corner=slow +vectors=$(TAP_FLIPPED_CASE).txt) >> $(TAP_FLIPPED_CASE).out || true
	@python3 checks/sim/case_verdict.py --case sim_tap_flipped --output $(TAP_FLIPPED_CASE).out \
	  --require 'FAIL step 13: 1 of 64 tdo bits differ' --count '1:FAIL step [0-9]+:' \
	  --allow 'FAIL tap vectors: 1 failures' --allow 'FAIL sim-timed-tap-case: see'

# tdo 10 ns and ring_out_data[0] 30 ns late at their output buffers, so that
# both change inside the windows in which they must hold
WINDOW_CASE = $(TIMED_BIST_CASES)/sim_output_late
sim-timed-window-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_BIST_CASES)
	@python3 tests/cases/sim_output_late/make_case.py --netlist $(SDF_TOP_NETLIST) --sdf $(TIMED_SDF)/muang_mpc_slow.sdf \
	  --late tdo:10 --late 'ring_out_data[0]:30' --output $(WINDOW_CASE).sdf > $(WINDOW_CASE).out
	@cp $(TIMED_SDF)/muang_mpc_slow.list $(WINDOW_CASE).list
	@$(call timed_sim,sim-timed-window-case,$(WINDOW_CASE).log,$(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(CORE_RESET_REGISTERS),\
	  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(TIMED_RESET_BENCH),top_reset_tb,top_reset_tb.dut,\
	  $(WINDOW_CASE).sdf,$(sdf_values_slow),reset,+corner=slow,--held $(CORE_RESET_REGISTERS) --log $(WINDOW_CASE).log) >> $(WINDOW_CASE).out || true
	@python3 checks/sim/case_verdict.py --case sim_output_late --output $(WINDOW_CASE).out \
	  --require 'FAIL tdo window: [0-9]+ of [0-9]+ tck cycles' --require 'FAIL ring_out: [0-9]+ words not held' \
	  --allow 'FAIL tdo: ' --allow 'FAIL reset: [0-9]+ failures' --allow 'FAIL sim-timed-window-case: see'
