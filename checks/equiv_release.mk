# release 2.0's RTL against release 1.2's shipped RTL, in functional mode
# the checker takes no RTL as the candidate, and release 1.2's RTL against
# release 2.0's netlist left the partition's sums undecided after 1,200 s, so
# each level is proved in three steps: each release's synthesized netlist
# against its own RTL, then the two netlists against each other both ways

RELEASE12_RTL = checks/formal/release12/rtl
RELEASE12_PART_RTL = $(sort $(wildcard $(RELEASE12_RTL)/common/*.sv)) $(sort $(wildcard $(RELEASE12_RTL)/part/*.sv))
RELEASE12_TOP_RTL = $(RELEASE12_PART_RTL) $(sort $(wildcard $(RELEASE12_RTL)/top/*.sv))

EQUIV_RELEASE = $(BUILD)/equiv_release
EQUIV_RELEASE_BUDGET ?= 1200
EQUIV_RELEASE_THREADS ?= 2

# bad case: one address bit of the model memory's configuration port inverted
# in a copy of release 2.0's register unit
RELEASE_CASE_UNIT = part/mpc_part_regs.sv
RELEASE_CASE_EDIT = s/assign ms_cfg_addr = addr_q\[7:0\];/assign ms_cfg_addr = addr_q[7:0] ^ 8'd1;/
RELEASE_CASE_RTL = $(patsubst $(RTL_DIR)/%,$(EQUIV_RELEASE)/case_rtl/%,$(PART_RTL))

# $(call release_rtl_proof,name,rtl,design,sdc,macros,black boxes,clocks,several clocks)
# synthesis writes the netlist and its stages, and the check runs in the real
# folder with its inputs one below
define release_rtl_proof
	@rm -rf $(EQUIV_RELEASE)/$(1)
	@mkdir -p $(EQUIV_RELEASE)/$(1)/in
	@start=$$(date +%s); folder=$(EQUIV_RELEASE)/$(1); \
	{ NUM_THREADS=$(EQUIV_RELEASE_THREADS) TOP=$(3) RESULT_DIR=$$folder/synth REPORT_DIR=$$folder/synth STAGES_DIR=$$folder/in/stages \
	  RTL_FILES="$(2)" SDC_FILE=$(4) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(5))" MACRO_LEFS="$(call macro_lefs,$(5))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" BLACKBOXES="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_STAGES) > $$folder/synth.log 2>&1 && \
	  cp $$folder/synth/$(3).v $$folder/in/net.v && \
	  $(call equiv_reference,$(3),$(LIB_SLOW) $(call macro_libs_slow,$(5)),,$$folder/in/ref.v,$$folder/ref_findings.txt,$(2),$(6)) \
	    > $$folder/ref.log 2>&1 && \
	  $(call equiv_job,$(3),$(LIB_SLOW) $(call macro_libs_slow,$(5)),$(7),scan_en=0 test_mode=0,$(EQUIV_RELEASE_THREADS),$(EQUIV_RELEASE_BUDGET),$(8)) \
	    > $$folder/job.yaml && \
	  ( cd $$(realpath $$folder) && $(EQUIV) job.yaml > check.log 2>&1 ); echo $$? > $$folder/exit; }; \
	python3 tools/equiv_report.py --folder $$folder --name $(1) --seconds $$(( $$(date +%s) - start ))
endef

# $(call release_netlist_proof,name,golden proof,candidate proof,design,sdc,macros,black boxes,clocks,several clocks[,reader flags])
# the netlists of two earlier proofs, the golden's black boxes for both
define release_netlist_proof
	@rm -rf $(EQUIV_RELEASE)/$(1)
	@mkdir -p $(EQUIV_RELEASE)/$(1)/in
	@start=$$(date +%s); folder=$(EQUIV_RELEASE)/$(1); \
	{ cp $(EQUIV_RELEASE)/$(2)/in/net.v $$folder/in/golden.v && \
	  cp $(EQUIV_RELEASE)/$(2)/in/ref.v.boxes $$folder/in/ref.v.boxes && \
	  cp $(EQUIV_RELEASE)/$(3)/in/net.v $$folder/in/net.v && \
	  $(call equiv_job,$(4),$(LIB_SLOW) $(call macro_libs_slow,$(6)),$(8),scan_en=0 test_mode=0,$(EQUIV_RELEASE_THREADS),$(EQUIV_RELEASE_BUDGET),$(9),tools/equiv_netlists.yaml) \
	    > $$folder/job.yaml && \
	  ( cd $$(realpath $$folder) && $(EQUIV) job.yaml > check.log 2>&1 ); echo $$? > $$folder/exit; }; \
	python3 tools/equiv_report.py --folder $$folder --name $(1) --golden golden.v --seconds $$(( $$(date +%s) - start )) $(10)
endef

# $(call release_level,level)
# every step runs, and any failure fails the level
define release_level
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory release-rtl-$(1)-12 release-rtl-$(1)-20 || failed=1; \
	$(MAKE) --no-print-directory -k release-netlists-$(1)-20 release-netlists-$(1)-12 || failed=1; \
	echo "equivalence with release 1.2, $(1): $$( [ $$failed -eq 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$failed
endef

RELEASE_STEPS = $(foreach level,part top,release-rtl-$(level)-12 release-rtl-$(level)-20 release-netlists-$(level)-20 release-netlists-$(level)-12)

.PHONY: check-equiv-release check-equiv-release-part check-equiv-release-top check-equiv-release-case \
  check-release12-copy check-release12-copy-case $(RELEASE_STEPS)

# each release's netlist against its own RTL
release-rtl-part-12:
	$(call release_rtl_proof,$@,$(RELEASE12_PART_RTL),mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)

release-rtl-part-20:
	$(call release_rtl_proof,$@,$(PART_RTL),mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)

release-rtl-top-12:
	$(call release_rtl_proof,$@,$(RELEASE12_TOP_RTL),muang_mpc,$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

release-rtl-top-20:
	$(call release_rtl_proof,$@,$(TOP_RTL),muang_mpc,$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

# release 2.0's netlist against release 1.2's, and the other way round
release-netlists-part-20:
	$(call release_netlist_proof,$@,release-rtl-part-12,release-rtl-part-20,mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)

release-netlists-part-12:
	$(call release_netlist_proof,$@,release-rtl-part-20,release-rtl-part-12,mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)

release-netlists-top-20:
	$(call release_netlist_proof,$@,release-rtl-top-12,release-rtl-top-20,muang_mpc,$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

release-netlists-top-12:
	$(call release_netlist_proof,$@,release-rtl-top-20,release-rtl-top-12,muang_mpc,$(SDC_TOP),$(TOP_MACROS),mpc_part,clk_core clk_ring tck,several)

check-equiv-release-part check-equiv-release-top: check-equiv-release-%:
	$(call release_level,$*)

check-equiv-release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k check-equiv-release-part check-equiv-release-top; status=$$?; \
	echo "equivalence with release 1.2, both levels: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the case must fail with a difference between the netlists, and its own
# netlist must still match its RTL
check-equiv-release-case:
	@rm -rf $(EQUIV_RELEASE)/case_rtl
	@mkdir -p $(EQUIV_RELEASE)/case_rtl
	@cp -r $(RTL_DIR)/common $(RTL_DIR)/part $(EQUIV_RELEASE)/case_rtl/
	@sed -i -e "$(RELEASE_CASE_EDIT)" $(EQUIV_RELEASE)/case_rtl/$(RELEASE_CASE_UNIT)
	@if cmp -s $(RTL_DIR)/$(RELEASE_CASE_UNIT) $(EQUIV_RELEASE)/case_rtl/$(RELEASE_CASE_UNIT); then \
	  echo "release case: the edit no longer matches $(RELEASE_CASE_UNIT)"; exit 1; \
	fi
	$(call release_rtl_proof,release-rtl-case-12,$(RELEASE12_PART_RTL),mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)
	$(call release_rtl_proof,release-rtl-case,$(RELEASE_CASE_RTL),mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,)
	$(call release_netlist_proof,release-netlists-case,release-rtl-case-12,release-rtl-case,mpc_part,$(SDC_PART),$(PART_MACROS),,clk_core,,--expect-difference)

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
