# the fit selector against the one of commit ae53ef5, under the same rounds
# make fit-compare [FIT_DUMPS=n] [FIT_SEED=n]

ifndef simulate
include tools/tools.mk
endif

BUILD ?= build
FIT_WORK = $(BUILD)/checks/fit
FIT_REFERENCE ?= ae53ef5
FIT_DUMPS ?= 2000
FIT_SEED ?= 1

.PHONY: fit-compare
fit-compare:
	@mkdir -p $(FIT_WORK)
	git show $(FIT_REFERENCE):rtl/part/mpc_fit_select.sv | sed 's/^module mpc_fit_select /module mpc_fit_select_ref /' > $(FIT_WORK)/mpc_fit_select_ref.sv
	$(call simulate,rtl/common/mpc_cg.sv tb/cells/sg13g2_slgcp_1.v rtl/part/mpc_fit_select.sv $(FIT_WORK)/mpc_fit_select_ref.sv checks/fit/fit_compare_tb.sv,fit_compare_tb) \
	  +dumps=$(FIT_DUMPS) +seed=$(FIT_SEED) > $(FIT_WORK)/fit_compare.log 2>&1; \
	  status=$$?; grep -E '^LANES|^FIT COMPARE' $(FIT_WORK)/fit_compare.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^FIT COMPARE PASS' $(FIT_WORK)/fit_compare.log)" != 1 ]; then exit 1; fi
