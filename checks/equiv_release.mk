# release 2.0's RTL against release 1.2's shipped RTL, in functional mode
# each level is proved both ways: the synthesized netlist of either RTL against
# the other RTL as reference, so every behaviour of each is one of the other's

RELEASE12_RTL = checks/formal/release12/rtl
RELEASE12_PART_RTL = $(sort $(wildcard $(RELEASE12_RTL)/common/*.sv)) $(sort $(wildcard $(RELEASE12_RTL)/part/*.sv))
RELEASE12_TOP_RTL = $(RELEASE12_PART_RTL) $(sort $(wildcard $(RELEASE12_RTL)/top/*.sv))

EQUIV_RELEASE = $(BUILD)/equiv_release
EQUIV_RELEASE_BUDGET ?= 1200
EQUIV_RELEASE_THREADS ?= 2

# bad case: one address bit of the model memory's configuration port inverted
# in a copy of the candidate's register unit
RELEASE_CASE_UNIT = part/mpc_part_regs.sv
RELEASE_CASE_EDIT = s/assign ms_cfg_addr = addr_q\[7:0\];/assign ms_cfg_addr = addr_q[7:0] ^ 8'd1;/
RELEASE_CASE_RTL = $(patsubst $(RTL_DIR)/%,$(EQUIV_RELEASE)/case_rtl/%,$(PART_RTL))

# $(call release_proof,name,design,netlist rtl,reference rtl,sdc,macros,black boxes,clocks[,several clocks[,reader flags]])
# synthesis writes the netlist and its stages, the reference comes from the other
# RTL, and the check runs in the real folder with its inputs one below
define release_proof
	@rm -rf $(EQUIV_RELEASE)/$(1)
	@mkdir -p $(EQUIV_RELEASE)/$(1)/in
	@start=$$(date +%s); folder=$(EQUIV_RELEASE)/$(1); \
	{ NUM_THREADS=$(EQUIV_RELEASE_THREADS) TOP=$(2) RESULT_DIR=$$folder/synth REPORT_DIR=$$folder/synth STAGES_DIR=$$folder/in/stages \
	  RTL_FILES="$(3)" SDC_FILE=$(5) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(6))" MACRO_LEFS="$(call macro_lefs,$(6))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(7)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_STAGES) > $$folder/synth.log 2>&1 && \
	  cp $$folder/synth/$(2).v $$folder/in/net.v && \
	  $(call equiv_reference,$(2),$(LIB_SLOW) $(call macro_libs_slow,$(6)),,$$folder/in/ref.v,$$folder/ref_findings.txt,$(4),$(7)) \
	    > $$folder/ref.log 2>&1 && \
	  $(call equiv_job,$(2),$(LIB_SLOW) $(call macro_libs_slow,$(6)),$(8),scan_en=0 test_mode=0,$(EQUIV_RELEASE_THREADS),$(EQUIV_RELEASE_BUDGET),$(9)) \
	    > $$folder/job.yaml && \
	  ( cd $$(realpath $$folder) && $(EQUIV) job.yaml > check.log 2>&1 ); echo $$? > $$folder/exit; }; \
	python3 tools/equiv_report.py --folder $$folder --name $(1) --seconds $$(( $$(date +%s) - start )) $(10)
endef

RELEASE_PROOFS = release-part-new release-part-old release-top-new release-top-old

.PHONY: check-equiv-release check-equiv-release-part check-equiv-release-top check-equiv-release-case check-release12-copy check-release12-copy-case $(RELEASE_PROOFS)

# netlist of release 2.0 against release 1.2's RTL, and the other way round
release-part-new:
	$(call release_proof,$@,mpc_part,$(PART_RTL),$(RELEASE12_PART_RTL),$(SDC_PART),$(PART_MACROS),,clk_core)

release-part-old:
	$(call release_proof,$@,mpc_part,$(RELEASE12_PART_RTL),$(PART_RTL),$(SDC_PART),$(PART_MACROS),,clk_core)

release-top-new:
	$(call release_proof,$@,muang_mpc,$(TOP_RTL),$(RELEASE12_TOP_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

release-top-old:
	$(call release_proof,$@,muang_mpc,$(RELEASE12_TOP_RTL),$(TOP_RTL),$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

# every proof runs, one after the other, and any failure fails the level
check-equiv-release-part check-equiv-release-top: check-equiv-release-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k release-$*-new release-$*-old; status=$$?; \
	echo "equivalence with release 1.2, $*: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

check-equiv-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k check-equiv-release-part check-equiv-release-top; status=$$?; \
	echo "equivalence with release 1.2, both levels: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the case must fail with a difference
check-equiv-release-case:
	@rm -rf $(EQUIV_RELEASE)/case_rtl
	@mkdir -p $(EQUIV_RELEASE)/case_rtl
	@cp -r $(RTL_DIR)/common $(RTL_DIR)/part $(EQUIV_RELEASE)/case_rtl/
	@sed -i -e "$(RELEASE_CASE_EDIT)" $(EQUIV_RELEASE)/case_rtl/$(RELEASE_CASE_UNIT)
	@if cmp -s $(RTL_DIR)/$(RELEASE_CASE_UNIT) $(EQUIV_RELEASE)/case_rtl/$(RELEASE_CASE_UNIT); then \
	  echo "release case: the edit no longer matches $(RELEASE_CASE_UNIT)"; exit 1; \
	fi
	$(call release_proof,release-case,mpc_part,$(RELEASE_CASE_RTL),$(RELEASE12_PART_RTL),$(SDC_PART),$(PART_MACROS),,clk_core,,--expect-difference)

# the committed copy against the one that the release's commit and patches give
# $(call release12_compare,folder): diff of a fresh copy and the folder
release12_compare = rm -rf $(EQUIV_RELEASE)/copy && checks/formal/release12.sh $(EQUIV_RELEASE)/copy && \
  diff -r $(EQUIV_RELEASE)/copy/rtl $(1)

check-release12-copy:
	@$(call release12_compare,$(RELEASE12_RTL)) && echo "release 1.2 copy: the same as commit 6f08137 with the ECO patches"

# the case must differ: the committed copy with the start synchronizer's reset
# value put back
check-release12-copy-case:
	@rm -rf $(EQUIV_RELEASE)/copy_case && mkdir -p $(EQUIV_RELEASE)/copy_case
	@cp -r $(RELEASE12_RTL) $(EQUIV_RELEASE)/copy_case/
	@sed -i -e 's/mpc_sync2 u_req_sync (/mpc_sync2 #(.RESET_VALUE(1'"'"'b1)) u_req_sync (/' $(EQUIV_RELEASE)/copy_case/rtl/top/mpc_bist_seq.sv
	@if $(call release12_compare,$(EQUIV_RELEASE)/copy_case/rtl) > $(EQUIV_RELEASE)/copy_case.log 2>&1; then \
	  echo "release 1.2 copy case: no difference found"; exit 1; \
	fi; \
	grep -q '^[<>] ' $(EQUIV_RELEASE)/copy_case.log || { cat $(EQUIV_RELEASE)/copy_case.log; exit 1; }; \
	grep '^[<>] ' $(EQUIV_RELEASE)/copy_case.log; echo "release 1.2 copy case: failed as expected"
