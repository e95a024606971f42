# timed simulations of the routed netlists, with SDF of each corner written
# from sign-off's parasitics

TIMED = $(BUILD)/checks/timed
TIMED_SDF = $(TIMED)/sdf
TIMED_CASES = $(TIMED)/cases
TIMED_BUDGET ?= 1800
TIMED_CORNERS = slow fast
SDF_CORNERS = slow typ fast

# the final netlists and sign-off's extraction of them
SDF_PART_NETLIST ?= $(PART)/final.v
SDF_TOP_NETLIST ?= $(TOP)/final.v
SDF_PART_PARASITICS ?= $(BUILD)/signoff/mpc_part/parasitics
SDF_TOP_PARASITICS ?= $(BUILD)/signoff/muang_mpc/parasitics
signoff_corner_slow = slow_1p08V_125C
signoff_corner_typ = typ_1p20V_25C
signoff_corner_fast = fast_1p32V_m40C
corner_key = $(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYP))

# the slow corner runs on maximum delays, the fast one on minimum delays
sdf_values_slow = max
sdf_values_typ = max
sdf_values_fast = min

# the RTL that the top's netlist was built from, for the synchronizer query
TIMED_RTL ?= $(RTL_DIR)
TIMED_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(TIMED_RTL)/%,$(TOP_RTL))
TIMED_MODELS = tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_dllrq_1.v $(call sim_memories,$(PART_MACROS) $(TOP_MACROS))
SYNC_STAGES = $(TIMED)/sync_first_stages.txt

$(TIMED)/%: override NUM_THREADS = $(SIM_THREADS)
.PRECIOUS: $(TIMED_SDF)/%.stamp

.PHONY: sdf sdf-part sdf-top sync-stages
sdf: sdf-part sdf-top
sdf-part: $(foreach corner,$(SDF_CORNERS),$(TIMED_SDF)/mpc_part_$(corner).sdf)
sdf-top: $(foreach corner,$(SDF_CORNERS),$(TIMED_SDF)/muang_mpc_$(corner).sdf)
sync-stages: $(SYNC_STAGES)

# $(call sdf_inputs,level,corner)
sdf_inputs = $(SDF_PART_NETLIST) $(SDF_PART_PARASITICS)/$(signoff_corner_$(2)).spef \
  $(if $(filter top,$(1)),$(SDF_TOP_NETLIST) $(SDF_TOP_PARASITICS)/$(signoff_corner_$(2)).spef $(SDC_TOP),$(SDC_PART)) \
  flow/sdf.tcl flow/sdf_bist_arcs.py flow/sdf_reader.py $(LIB_$(call corner_key,$(2)))

# a corner's SDF is written again when the content of its inputs changes
$(TIMED_SDF)/%.stamp: FORCE
	@level=$(if $(filter mpc_part_%,$*),part,top); corner=$(lastword $(subst _, ,$*)); \
	missing=; for file in $(call sdf_inputs,$(if $(filter mpc_part_%,$*),part,top),$(lastword $(subst _, ,$*))); do \
	  [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL sdf $*: missing$$missing (sign-off's parasitics come from make signoff)"; exit 1; fi
	$(call stamp,$(call sdf_inputs,$(if $(filter mpc_part_%,$*),part,top),$(lastword $(subst _, ,$*))),$(PART_MACROS) $(TOP_MACROS))

# $(call write_sdf,environment,corner,output,macros)
define write_sdf
	@$(1) CORNER=$(2) SDF_OUTPUT=$(3) SDF_LIST=$(3:.sdf=.list) $(PNR) flow/sdf.tcl > $(3:.sdf=.log) 2>&1 || \
	  { tail -n 20 $(3:.sdf=.log); rm -f $(3).raw; echo "FAIL sdf: see $(3:.sdf=.log)"; exit 1; }
	@python3 flow/sdf_bist_arcs.py $(addprefix --macro ,$(4)) $(3).raw $(3).new >> $(3:.sdf=.log) 2>&1 || \
	  { tail -n 5 $(3:.sdf=.log); rm -f $(3).raw $(3).new; exit 1; }
	@rm -f $(3).raw && mv $(3).new $(3)
	@grep '^sdf:' $(3:.sdf=.log)
endef

$(TIMED_SDF)/mpc_part_%.sdf: $(TIMED_SDF)/mpc_part_%.stamp
	$(call write_sdf,$(PART_ENV) SDF_NETLIST=$(SDF_PART_NETLIST) \
	  SDF_SPEF=$(SDF_PART_PARASITICS)/$(signoff_corner_$*).spef,$*,$@,$(PART_MACROS))

$(TIMED_SDF)/muang_mpc_%.sdf: $(TIMED_SDF)/muang_mpc_%.stamp
	$(call write_sdf,$(FLAT_ENV) SDF_NETLIST=$(SDF_TOP_NETLIST) SDF_PART_NETLIST=$(SDF_PART_NETLIST) \
	  SDF_SPEF=$(SDF_TOP_PARASITICS)/$(signoff_corner_$*).spef \
	  SDF_PART_SPEF=$(SDF_PART_PARASITICS)/$(signoff_corner_$*).spef,$*,$@,$(PART_MACROS) $(TOP_MACROS))

# first stages of the synchronizers, whose setup and hold checks fire by design
$(SYNC_STAGES): FORCE
	@mkdir -p $(@D)
	@python3 checks/sim/sync_stages.py --query "$(SYNC_QUERY)" --top muang_mpc --wrapper $(TIMED_RTL)/common/mpc_sync2.sv \
	  $(addprefix --model ,$(TIMED_MODELS)) --output $@.new $(TIMED_RTL_FILES) && mv $@.new $@

# registers that the core reset clears, whose checks before its first
# release the filter excepts: they hold no value that outlives the reset
CORE_RESET_REGISTERS = $(TIMED)/core_reset_registers.txt
.PHONY: core-reset-registers
core-reset-registers: $(CORE_RESET_REGISTERS)
$(CORE_RESET_REGISTERS): FORCE
	@mkdir -p $(@D)
	@python3 checks/sim/core_reset_registers.py --top $(SDF_TOP_NETLIST) --part $(SDF_PART_NETLIST) --liberty $(firstword $(LIB_SLOW)) --output $@.new && mv $@.new $@

# bad case: the wrapper without its two stages, so that no instance holds a
# register; the query must fail and name every instance
SYNC_CASE = $(TIMED_CASES)/sync_wrapper_empty
.PHONY: sync-stages-case
sync-stages-case:
	@mkdir -p $(SYNC_CASE)
	@python3 tests/cases/sync_wrapper_empty/make_case.py $(TIMED_RTL)/common/mpc_sync2.sv $(SYNC_CASE)/mpc_sync2.sv > $(SYNC_CASE).log
	@if python3 checks/sim/sync_stages.py --query "$(SYNC_QUERY)" --top muang_mpc --wrapper $(SYNC_CASE)/mpc_sync2.sv \
	  $(addprefix --model ,$(TIMED_MODELS)) --output $(SYNC_CASE)/first_stages.txt \
	  $(filter-out %/common/mpc_sync2.sv,$(TIMED_RTL_FILES)) $(SYNC_CASE)/mpc_sync2.sv >> $(SYNC_CASE).log; then \
	  cat $(SYNC_CASE).log; echo "sync_wrapper_empty: the query passed"; exit 1; \
	fi
	$(call expect_failure,sync_wrapper_empty,$(SYNC_CASE).log,^FAIL synchronizer query: no register in 8 instances of mpc_sync2: .*u_reset/u_ring_sync)

# $(call timed_sim,name,log,inputs,files,bench top,scope,sdf,min|max,summary,plusargs[,filter options])
# A run passes only if every input is there, the simulator ends normally
# within the budget, every timed instance and connection was annotated, no
# timing check fired outside the synchronizers' first stages, no line reads
# FAIL, and the bench's own summary line is a PASS.
define timed_sim
( mkdir -p $(dir $(2)); start=$$(date +%s); stem=$(basename $(2)); \
  missing=; \
  for file in $(3) $(strip $(7)) $(patsubst %.sdf,%.list,$(strip $(strip $(7)))) $(SYNC_STAGES); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "FAIL $(1): missing$$missing" | tee $(2); exit 1; fi; \
  for file in $(3) $(strip $(7)); do echo "read $$file"; done > $(2); \
  rm -f $$stem.tchk; \
  timeout $(TIMED_BUDGET) $(call timed_simulate,$(4),$(5),$(strip $(8)),$(6),$(strip $(7)),$$stem.tchk) $(10) >> $(2) 2>&1; status=$$?; \
  grep -E '^(read|PASS|FAIL|note)' $(2); \
  if [ $$status -eq 124 ]; then echo "FAIL $(1): no end within $(TIMED_BUDGET) s"; exit 1; fi; \
  if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "FAIL $(1): the simulator ended with status $$status"; exit 1; fi; \
  { $(SIM_LOG_READER) annotation $(2) $(strip $(7)) $$stem.annotation.json && \
    python3 checks/sim/sdf_annotation.py --name $(1) --counts $$stem.annotation.json --sdf $(strip $(7)) --list $(patsubst %.sdf,%.list,$(strip $(strip $(7)))); } \
    2>&1 | tee $$stem.checks; \
  { $(SIM_LOG_READER) violations $(2) $$stem.tchk $(6) $$stem.violations.tsv && \
    python3 checks/sim/timing_checks.py --name $(1) --violations $$stem.violations.tsv \
      --first-stages $(SYNC_STAGES) --excepted $$stem.excepted.tsv \
      --list $(patsubst %.sdf,%.list,$(strip $(7))) --sdf $(strip $(7)) $(11); } 2>&1 | tee -a $$stem.checks; \
  cat $$stem.checks >> $(2); \
  if grep -q '^FAIL' $(2) || ! grep -q '^PASS $(9):' $(2) || ! grep -q '^PASS $(1) annotation:' $(2) || \
     ! grep -q '^PASS $(1) timing checks:' $(2); then echo "FAIL $(1): see $(2)"; exit 1; fi; \
  echo "PASS $(1): in $$(( $$(date +%s) - start )) s, log $(2)" )
endef

# $(call timed_top,name,corner,log,inputs,bench files,bench top,summary,plusargs[,filter options])
# the partition's netlist inside the top, the bench's instance named dut;
# a bench that holds scan_en low throughout passes --scan-disabled
timed_top = $(call timed_sim,$(1),$(3),$(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(CORE_RESET_REGISTERS) $(4),\
  $(SIM_TOP_MODELS) $(SDF_PART_NETLIST) $(SDF_TOP_NETLIST) $(5),$(6),$(6).dut,\
  $(TIMED_SDF)/muang_mpc_$(2).sdf,$(sdf_values_$(2)),$(7),$(8),$(9) --held $(CORE_RESET_REGISTERS) --log $(3))

# $(call timed_part,name,corner,log,inputs,bench files,bench top,summary,plusargs[,sdf])
timed_part = $(call timed_sim,$(1),$(3),$(SDF_PART_NETLIST) $(4),\
  $(SIM_PART_MODELS) $(SDF_PART_NETLIST) $(5),$(6),$(6).dut,\
  $(or $(9),$(TIMED_SDF)/mpc_part_$(2).sdf),$(sdf_values_$(2)),$(7),$(8))

# the partition's reset from unknown, the short run on which the harness's
# own checks are tried
.PHONY: sim-timed-reset-part-slow sim-timed-reset-part-fast
sim-timed-reset-part-slow sim-timed-reset-part-fast: sim-timed-reset-part-%: $(TIMED_SDF)/mpc_part_%.sdf $(SYNC_STAGES)
	@$(call timed_part,sim-timed-reset-part-$*,$*,$(TIMED)/reset_part_$*.log,,\
	  checks/sim/output_watch.sv checks/sim/part_reset_tb.sv,part_reset_tb,reset,+clock_start_ns=100)

# bad cases: an SDF without one instance, and one with a register's setup
# clock pulse-width limit raised past half the clock period; each passes only when its check fails
# and names the fault
.PHONY: sim-timed-cases sdf-annotation-case timing-check-case
sim-timed-cases: sdf-annotation-case timing-check-case sync-stages-case

SDF_CASE_INSTANCE = u_back/u_loop_mem/u_macro
TIMING_CASE_INSTANCE = u_reset/stage2_q

sdf-annotation-case: $(TIMED_SDF)/mpc_part_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_CASES)
	@python3 tests/cases/sdf_instance_removed/edit_sdf.py --remove $(SDF_CASE_INSTANCE) \
	  $(TIMED_SDF)/mpc_part_slow.sdf $(TIMED_CASES)/sdf_instance_removed.sdf > $(TIMED_CASES)/sdf_instance_removed.out
	@cp $(TIMED_SDF)/mpc_part_slow.list $(TIMED_CASES)/sdf_instance_removed.list
	@$(call timed_part,sim-timed-case,slow,$(TIMED_CASES)/sdf_instance_removed.log,,\
	  checks/sim/output_watch.sv checks/sim/part_reset_tb.sv,part_reset_tb,reset,+clock_start_ns=100,$(TIMED_CASES)/sdf_instance_removed.sdf) \
	  >> $(TIMED_CASES)/sdf_instance_removed.out || true
	$(call timed_case_verdict,sdf_instance_removed,annotation:,$(SDF_CASE_INSTANCE),$(TIMED_CASES)/sdf_instance_removed.out)

timing-check-case: $(TIMED_SDF)/mpc_part_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_CASES)
	@python3 tests/cases/sdf_instance_removed/edit_sdf.py --raise-width $(TIMING_CASE_INSTANCE) \
	  $(TIMED_SDF)/mpc_part_slow.sdf $(TIMED_CASES)/timing_check_raised.sdf > $(TIMED_CASES)/timing_check_raised.out
	@cp $(TIMED_SDF)/mpc_part_slow.list $(TIMED_CASES)/timing_check_raised.list
	@$(call timed_part,sim-timed-case,slow,$(TIMED_CASES)/timing_check_raised.log,,\
	  checks/sim/output_watch.sv checks/sim/part_reset_tb.sv,part_reset_tb,reset,+clock_start_ns=100,$(TIMED_CASES)/timing_check_raised.sdf) \
	  >> $(TIMED_CASES)/timing_check_raised.out || true
	$(call timed_case_verdict,timing_check_raised,timing+checks:,$(TIMING_CASE_INSTANCE),$(TIMED_CASES)/timing_check_raised.out)

# a setup violation at a register that the core reset clears, one clock
# period after the reset's first release, must still fail a run
.PHONY: timing-check-reset-case
sim-timed-cases: timing-check-reset-case
TIMING_RESET_CASE = $(TIMED_CASES)/timing_check_after_reset
timing-check-reset-case: $(CORE_RESET_REGISTERS) $(SYNC_STAGES)
	@mkdir -p $(TIMED_CASES)
	@register=$$(head -n 1 $(CORE_RESET_REGISTERS)); \
	printf 'time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n%s\t%s\t%s\tsetup\t382.0\t34.0\n' \
	  141322.0 "$$register" sg13g2_sdfrbpq_1 > $(TIMING_RESET_CASE).before.tsv; \
	printf 'time_ps\tinstance\tcell\tcheck\tlimit_ps\tshort_by_ps\n%s\t%s\t%s\tsetup\t382.0\t34.0\n' \
	  565000.0 "$$register" sg13g2_sdfrbpq_1 > $(TIMING_RESET_CASE).tsv; \
	echo "note: rst_core_n first released at 556295.0 ps" > $(TIMING_RESET_CASE).log
	@python3 checks/sim/timing_checks.py --name sim-timed-case --violations $(TIMING_RESET_CASE).before.tsv \
	  --first-stages $(SYNC_STAGES) --excepted $(TIMING_RESET_CASE).before.excepted.tsv \
	  --held $(CORE_RESET_REGISTERS) --log $(TIMING_RESET_CASE).log > $(TIMING_RESET_CASE).out || \
	  { cat $(TIMING_RESET_CASE).out; echo "timing_check_after_reset: the same violation before the release was not excepted"; exit 1; }
	@python3 checks/sim/timing_checks.py --name sim-timed-case --violations $(TIMING_RESET_CASE).tsv \
	  --first-stages $(SYNC_STAGES) --excepted $(TIMING_RESET_CASE).excepted.tsv \
	  --held $(CORE_RESET_REGISTERS) --log $(TIMING_RESET_CASE).log >> $(TIMING_RESET_CASE).out || true
	$(call timed_case_verdict,timing_check_after_reset,timing+checks:,$(shell head -n 1 $(CORE_RESET_REGISTERS) 2>/dev/null | sed 's/[[$$].*//'),$(TIMING_RESET_CASE).out)

# $(call timed_case_verdict,case,check,named instance,output)
define timed_case_verdict
	@if grep -q '^PASS sim-timed-case:' $(4); then tail -n 20 $(4); echo "$(1): the run passed"; exit 1; fi
	@grep '^FAIL sim-timed-case $(subst +, ,$(2)).*$(3)' $(4) || \
	  { tail -n 20 $(4); echo "$(1): no failed $(subst +, ,$(2)) line naming $(3) in $(4)"; exit 1; }
	@echo "$(1): failed as expected"
endef

# a setup violation on the data input of a register whose scan input a
# lockup latch drives must still fail a run that holds scan_en low
.PHONY: timing-check-scan-case
sim-timed-cases: timing-check-scan-case
timing-check-scan-case: $(TIMED_SDF)/muang_mpc_slow.sdf $(SYNC_STAGES)
	@mkdir -p $(TIMED_CASES)
	@python3 tests/cases/timing_check_scan_data/make_case.py --list $(TIMED_SDF)/muang_mpc_slow.list \
	  --sdf $(TIMED_SDF)/muang_mpc_slow.sdf --output $(TIMED_CASES)/timing_check_scan_data.tsv > $(TIMED_CASES)/timing_check_scan_data.out
	@python3 checks/sim/timing_checks.py --name sim-timed-case --violations $(TIMED_CASES)/timing_check_scan_data.tsv \
	  --first-stages $(SYNC_STAGES) --excepted $(TIMED_CASES)/timing_check_scan_data.excepted.tsv --scan-disabled \
	  --list $(TIMED_SDF)/muang_mpc_slow.list --sdf $(TIMED_SDF)/muang_mpc_slow.sdf >> $(TIMED_CASES)/timing_check_scan_data.out || true
	$(call timed_case_verdict,timing_check_scan_data,timing+checks:,$(shell sed -n 's/^scan_input \([^ ]*\) .*/\1/p' $(TIMED_SDF)/muang_mpc_slow.list 2>/dev/null | head -1 | tr . / | sed 's/\[.*//'),$(TIMED_CASES)/timing_check_scan_data.out)
