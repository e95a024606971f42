# mutant proofs: the mutant's RTL synthesized with its stages as the candidate,
# the level's own RTL as the reference, in the job of tools/equiv.yaml with
# scan_en and test_mode held at 0 and the level's resets named

MUTANT_PROOF_BUDGET ?= 600
MUTANT_PROOF_THREADS ?= 2

# without a named reset the search finds no relation between the registers,
# since the mutant may power up in a state that the reference lacks
MUTANT_RESET_CYCLES ?= 32

# $(call mutant_reference,folder,design,rtl,macros,black boxes)
define mutant_reference
	@rm -rf $(1) && mkdir -p $(1)
	@$(call equiv_reference,$(2),$(LIB_SLOW) $(call macro_libs_slow,$(4)),,$(1)/ref.v,$(1)/ref_findings.txt,$(3),$(5)) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call mutant_proof,folder,reference folder,design,rtl,sdc,macros,black boxes,clocks,several clocks,resets,report flags)
# the check runs in the real folder with its inputs one below, and exit 2 at
# the budget is no answer
define mutant_proof
	@mkdir -p $(1)/in
	@start=$$(date +%s); folder=$(1); \
	{ NUM_THREADS=$(MUTANT_PROOF_THREADS) TOP=$(3) RESULT_DIR=$$folder/synth REPORT_DIR=$$folder/synth STAGES_DIR=$$folder/in/stages \
	  RTL_FILES="$(4)" SDC_FILE=$(5) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(6))" MACRO_LEFS="$(call macro_lefs,$(6))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(7)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_STAGES) > $$folder/synth.log 2>&1 && \
	  cp $$folder/synth/$(3).v $$folder/in/net.v && \
	  cp $(2)/ref.v $(2)/ref.v.boxes $$folder/in/ && \
	  $(call equiv_job,$(3),$(LIB_SLOW) $(call macro_libs_slow,$(6)),$(8),scan_en=0 test_mode=0,$(MUTANT_PROOF_THREADS),$(MUTANT_PROOF_BUDGET),$(9)) \
	    > $$folder/job.yaml && \
	  echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(10))))}" >> $$folder/job.yaml && \
	  echo "reset_cycles: $(MUTANT_RESET_CYCLES)" >> $$folder/job.yaml && \
	  ( cd $$(realpath $$folder) && timeout $$(( $(MUTANT_PROOF_BUDGET) + 120 )) $(EQUIV) job.yaml > check.log 2>&1 ); echo $$? > $$folder/exit; }; \
	python3 tools/equiv_report.py --folder $$folder --name $(notdir $(1)) --seconds $$(( $$(date +%s) - start )) $(11) | tee $$folder/result.txt
endef
