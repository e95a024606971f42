# documents generated from the routed layouts, the scan reports and the RTL
# the layouts are no prerequisites, so that no stage of the flow runs again,
# and DOC_RUN names the run that built them, which the documents cite

DOC_WORK = $(BUILD)/doc
DOC_CASES = $(BUILD)/cases

.PHONY: docs pin-doc chain-doc tap-doc tap-doc-case
docs: pin-doc chain-doc tap-doc

# $(call doc_inputs,files)
define doc_inputs
	@if [ -z "$(DOC_RUN)" ]; then echo "$@: name the run of the layouts, as in make $@ DOC_RUN=r6"; exit 1; fi
	@for file in $(1); do [ -f $$file ] || { echo "$@: missing $$file"; exit 1; }; done
endef

# pins by edge and supply taps of the routed top
pin-doc:
	$(call doc_inputs,$(TOP)/final.def)
	python3 flow/pin_doc.py $(TOP)/final.def $(DOC_RUN) doc/pins

# scan chain description for hand-off, from the scan reports
chain-doc:
	$(call doc_inputs,$(PART)/reports/scan_chains.txt $(TOP)/reports/scan_chains.txt)
	python3 flow/chain_doc.py $(PART)/reports/scan_chains.txt $(TOP)/reports/scan_chains.txt $(DOC_RUN) \
	  doc/scan_chains.rst doc/scan

# BIST through the TAP: the steps run on the RTL, with the reference model's
# signatures; the files are written only when every TDO bit matched
TAP_DOC_MEMORIES = $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TAP_DOC_BENCH = model/mpc_model_pkg.sv tb/mpc_tb_pkg.sv flow/tap_doc.sv
tap_doc_files = $(RTL_COMMON) $(RTL_PART) $(RTL_TOP) tb/cells/*.v $(1) $(TAP_DOC_BENCH)

tap-doc:
	@mkdir -p $(DOC_WORK) doc/tap
	@$(call simulate,$(call tap_doc_files,$(TAP_DOC_MEMORIES)),tap_doc) \
	  +steps=$(DOC_WORK)/tap_steps.rst +vectors=$(DOC_WORK)/bist_vectors.txt > $(DOC_WORK)/tap_doc.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(DOC_WORK)/tap_doc.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS tap-doc:' $(DOC_WORK)/tap_doc.log; then \
	    tail -n 5 $(DOC_WORK)/tap_doc.log; echo "tap-doc: failed, see $(DOC_WORK)/tap_doc.log"; exit 1; \
	  fi
	cp $(DOC_WORK)/tap_steps.rst doc/tap/steps.rst
	cp $(DOC_WORK)/bist_vectors.txt doc/tap/bist_vectors.txt

# the generator must refuse the models' memory with a read data bit stuck at 0:
# the status step and the models' signatures differ, and nothing is written
TAP_DOC_STUCK = $(DOC_CASES)/tap_doc_stuck_bit
tap-doc-case:
	@mkdir -p $(DOC_CASES)
	@rm -f $(TAP_DOC_STUCK).rst $(TAP_DOC_STUCK).txt
	@python3 tests/cases/tap_doc_stuck_bit/make_case.py --model $(SRAM_DIR)/verilog/$(TOP_MACROS).v --bit 5 \
	  --output $(TAP_DOC_STUCK).v > $(TAP_DOC_STUCK).out
	@$(call simulate,$(call tap_doc_files,$(filter-out %/$(TOP_MACROS).v,$(TAP_DOC_MEMORIES)) $(TAP_DOC_STUCK).v),tap_doc) \
	  +steps=$(TAP_DOC_STUCK).rst +vectors=$(TAP_DOC_STUCK).txt >> $(TAP_DOC_STUCK).out 2>&1 || true
	@for line in "step 9 " "step 61 " "tap-doc: "; do \
	  grep -q "^FAIL $$line" $(TAP_DOC_STUCK).out || \
	    { tail -n 20 $(TAP_DOC_STUCK).out; echo "tap_doc_stuck_bit: no line 'FAIL $$line'"; exit 1; }; \
	done
	@if [ -e $(TAP_DOC_STUCK).rst ] || [ -e $(TAP_DOC_STUCK).txt ]; then \
	  echo "tap_doc_stuck_bit: the generator wrote its files despite the fault"; exit 1; \
	fi
	@grep -E '^(stuck|FAIL)' $(TAP_DOC_STUCK).out; echo "tap_doc_stuck_bit: failed as expected"
