# the partition's port budgets against the top's flat timing, with sign-off's
# parasitics of both levels; the top's folder may be the ECO's of release 1.2
# (BUDGET_TOP=$(BUILD)/eco BUDGET_TOP_PARASITICS=$(BUILD)/signoff/muang_mpc_eco/parasitics)

BUDGET_TOP ?= $(BUILD)/top
BUDGET_PART ?= $(BUILD)/part
BUDGET_TOP_PARASITICS ?= $(BUILD)/signoff/muang_mpc/parasitics
BUDGET_PART_PARASITICS ?= $(BUILD)/signoff/mpc_part/parasitics
BUDGET_SDC ?= $(SDC_PART)
BUDGETS = $(CHECKS)/budgets_$(notdir $(BUDGET_TOP))

# $(call budget_session,mode,corner,folder,sdc)
define budget_session
$(FLAT_ENV) CORNER=$(2) SIGNOFF_MODE=$(1) BUDGET_SDC=$(4) CHECK_REPORT=$(3)/$(1)_$(2).tsv \
  CHECK_NETLIST=$(BUDGET_TOP)/final.v CHECK_SPEF=$(BUDGET_TOP_PARASITICS)/$(signoff_corner_$(2)).spef \
  PART_NETLIST=$(BUDGET_PART)/final.v PART_SPEF=$(BUDGET_PART_PARASITICS)/$(signoff_corner_$(2)).spef \
  $(PNR) checks/budgets.tcl > $(3)/$(1)_$(2).log 2>&1; session=$$?; \
  grep -E '^(PASS|FAIL|NOTE) ' $(3)/$(1)_$(2).log || { tail -n 5 $(3)/$(1)_$(2).log; echo "FAIL budgets $(1) $(2): no result in $(3)/$(1)_$(2).log"; session=1; }; \
  [ $$session -eq 0 ]
endef

.PHONY: check-budgets check-budgets-case

# every mode and corner runs, and any failure fails the target
check-budgets:
	@rm -rf $(BUDGETS)
	@mkdir -p $(BUDGETS)
	@start=$$(date +%s); status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  { $(call budget_session,$(mode),$(corner),$(BUDGETS),$(BUDGET_SDC)); } > $(BUDGETS)/$(mode)_$(corner).out || status=1; \
	  cat $(BUDGETS)/$(mode)_$(corner).out; \
	  grep -q '^PASS budgets $(mode) $(corner):' $(BUDGETS)/$(mode)_$(corner).out || status=1;)) \
	echo "check-budgets: $(BUDGET_SDC) against $(BUDGET_TOP) in $$(( $$(date +%s) - start )) s, figures in $(BUDGETS)"; \
	exit $$status

# bad cases, each a copy of the partition's constraints that differs by one
# line: the write data's budget cut by 1.5 ns, which the top's arrival must
# exceed, and a budget on the rising edge alone, which the check cannot read
# $(call budget_case,case,sed script,FAIL line pattern)
define budget_case
	@mkdir -p $(CASE_OUT)/$(1)
	@sed -f $(CASES)/$(1)/$(2) $(BUDGET_SDC) > $(CASE_OUT)/$(1)/mpc_part.sdc
	@[ "$$(diff $(BUDGET_SDC) $(CASE_OUT)/$(1)/mpc_part.sdc | grep -c '^[<>]')" -eq 2 ] || \
	  { echo "$(1): the line that $(CASES)/$(1)/$(2) changes was not found once in $(BUDGET_SDC)"; exit 1; }
	@if { $(call budget_session,func,slow,$(CASE_OUT)/$(1),$(CASE_OUT)/$(1)/mpc_part.sdc); } > $(CASE_OUT)/$(1).log; then \
	  echo "$(1): the check passed a bad budget"; exit 1; \
	fi
	$(call expect_failure,$(1),$(CASE_OUT)/$(1).log,$(3))
endef

check-budgets-case:
	$(call budget_case,budget_cut,cut_wdata.sed,^FAIL setup func slow cfg_wdata: the top takes [0-9.]+ ns at u_part[0-3]/cfg_wdata\[[0-9]+\] against a budget of 5.0 ns)
	$(call budget_case,budget_unread,rise_only.sed,^FAIL budgets func slow: .*cannot read: option -rise)
