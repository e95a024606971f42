# static checks of the routed levels, beside sign-off

CHECKS = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_MODES = func shift capture bist
CHECK_CORNERS = slow fast
CASES = tests/cases
CASE_OUT = $(CHECKS)/cases

# layouts by stem, the top's results kept apart by layout, so that an unrouted
# stand-in (TOP_LAYOUT=$(BUILD)/top/cts) never mixes with the final one
PART_LAYOUT ?= $(BUILD)/part/final
TOP_LAYOUT ?= $(BUILD)/top/final
CHECK_PART = $(CHECKS)/part
CHECK_TOP = $(CHECKS)/top_$(notdir $(TOP_LAYOUT))

STATIC_CHECKS = check-timing check-clocks check-clocks-part check-clocks-top \
  check-hold-area check-hold-area-part check-hold-area-top \
  check-floorplan-final check-floorplan-final-part check-floorplan-final-top \
  check-ir check-ir-part check-ir-top check-tm2 check-tm2-part check-tm2-top
STATIC_CASES = check-timing-case check-clocks-case check-hold-area-case check-floorplan-final-case \
  check-ir-case check-tm2-case

.PHONY: check-static check-static-cases $(STATIC_CHECKS) $(STATIC_CASES)

# every run of these tools keeps to four threads, so results repeat
$(STATIC_CHECKS) $(STATIC_CASES): override NUM_THREADS = $(CHECK_THREADS)
$(CHECKS)/%: override NUM_THREADS = $(CHECK_THREADS)

# every check runs, and any failure fails the target
STATIC_RUN = check-timing check-clocks-part check-clocks-top check-hold-area-part check-hold-area-top \
  check-floorplan-final-part check-floorplan-final-top check-ir-part check-ir-top check-tm2-part check-tm2-top

# $(call run_all,name,targets)
define run_all
	@passed=0; failed=0; \
	for target in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "$(1): $$target $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

check-static:
	$(call run_all,static,$(STATIC_RUN))

check-static-cases:
	$(call run_all,cases,$(STATIC_CASES) check-floorplan-case)

# the flat top with its own macros and the partitions' macros, and no partition view
FLAT_ENV = LEVEL=top SDC_FILE=$(SDC_TOP) \
  MACRO_LIBS_SLOW="$(call macro_libs_slow,$(TOP_MACROS) $(PART_MACROS))" \
  MACRO_LIBS_FAST="$(call macro_libs_fast,$(TOP_MACROS) $(PART_MACROS))" \
  MACRO_LIBS_TYP="$(call macro_libs_typ,$(TOP_MACROS) $(PART_MACROS))"

# the top's routed netlist, or one written from an unrouted stand-in
top_netlist = $(if $(wildcard $(TOP_LAYOUT).v),$(TOP_LAYOUT).v,$(CHECK_TOP)/netlist.v)

# $(call check_sessions,log,environment,script,report stem)
# one session a mode and corner, and a session that fails or prints no result fails the check
define check_sessions
	@mkdir -p $(dir $(1)) $(dir $(4))
	@: > $(1); status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    session=$(4)_$${mode}_$$corner.log; start=$$(date +%s); \
	    $(2) CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_REPORT=$(4)_$${mode}_$$corner.txt \
	      $(PNR) $(3) > $$session 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE) ' $$session || { echo "FAIL $$mode $$corner: no result in $$session"; status=1; }; \
	    echo "session $$mode $$corner: $$(( $$(date +%s) - start )) s" >> $$session; \
	    cat $$session >> $(1); \
	  done; \
	done; \
	echo "log in $(1)"; exit $$status
endef

# extraction rules for the corners
# the flow's rules are nominal and sign-off puts max and min RC about 11% from
# them, so the slow corner takes them 11% up in resistance and capacitance and
# the fast corner 11% down
RC_FACTOR_slow = 1.11
RC_FACTOR_fast = 0.89

.PRECIOUS: $(CHECKS)/rules/%.rules
$(CHECKS)/rules/%.rules: checks/rc_corner.py
	@mkdir -p $(@D)
	@python3 checks/rc_corner.py $(PLATFORM_DIR)/rcx_patterns.rules $(RC_FACTOR_$*) $(RC_FACTOR_$*) $@

# parasitics of each level at a corner, from its final database
# the layouts are no prerequisites, so that no check sets off a stage of the
# flow, and a file older than its layout is made again
# $(call parasitics,level folder,environment,layout stem,corner)
define parasitics
	@mkdir -p $(1)
	@if [ ! -f $(3).odb ]; then echo "FAIL parasitics: no layout $(3).odb"; exit 1; fi
	@if [ ! -f $(1)/$(4).spef ] || [ $(3).odb -nt $(1)/$(4).spef ] || [ checks/parasitics.tcl -nt $(1)/$(4).spef ] || \
	    [ $(CHECKS)/rules/$(4).rules -nt $(1)/$(4).spef ]; then \
	  $(2) CORNER=$(4) CHECK_LAYOUT=$(3).odb CHECK_RULES=$(CHECKS)/rules/$(4).rules CHECK_SPEF=$(1)/$(4).spef \
	    CHECK_NETLIST=$(if $(wildcard $(3).v),,$(1)/netlist.v) \
	    $(PNR) checks/parasitics.tcl > $(1)/parasitics_$(4).log 2>&1 || { tail -20 $(1)/parasitics_$(4).log; rm -f $(1)/$(4).spef; exit 1; }; \
	fi
	@grep '^parasitics:' $(1)/parasitics_$(4).log
endef

$(CHECK_PART)/%.spef: FORCE $(CHECKS)/rules/%.rules
	$(call parasitics,$(CHECK_PART),$(PART_ENV),$(PART_LAYOUT),$*)

$(CHECK_TOP)/%.spef: FORCE $(CHECKS)/rules/%.rules
	$(call parasitics,$(CHECK_TOP),$(TOP_ENV) $(ROUTED_VIEWS_ENV),$(TOP_LAYOUT),$*)

PART_SPEFS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_PART)/$(corner).spef)
TOP_SPEFS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_TOP)/$(corner).spef)

# flat timing of the top with each partition's netlist and parasitics
check-timing: $(PART_SPEFS) $(TOP_SPEFS)
	$(call check_sessions,$(CHECK_TOP)/timing.log,$(FLAT_ENV) CHECK_NETLIST=$(top_netlist) \
	  CHECK_SPEF=$(CHECK_TOP)/$$corner.spef PART_NETLIST=$(PART_LAYOUT).v PART_SPEF=$(CHECK_PART)/$$corner.spef,checks/timing.tcl,$(CHECK_TOP)/timing/flat)

# clock insertion and skew of the partition alone and through the hierarchy
check-clocks: check-clocks-part check-clocks-top

check-clocks-part: $(PART_SPEFS)
	$(call check_sessions,$(CHECK_PART)/clocks.log,$(PART_ENV) CHECK_NETLIST=$(PART_LAYOUT).v \
	  CHECK_SPEF=$(CHECK_PART)/$$corner.spef,checks/clocks.tcl,$(CHECK_PART)/clocks/part)

check-clocks-top: $(PART_SPEFS) $(TOP_SPEFS)
	$(call check_sessions,$(CHECK_TOP)/clocks.log,$(FLAT_ENV) CHECK_NETLIST=$(top_netlist) \
	  CHECK_SPEF=$(CHECK_TOP)/$$corner.spef PART_NETLIST=$(PART_LAYOUT).v PART_SPEF=$(CHECK_PART)/$$corner.spef,checks/clocks.tcl,$(CHECK_TOP)/clocks/flat)

# area of the hold buffers against the cells of each level
check-hold-area: check-hold-area-part check-hold-area-top

check-hold-area-part:
	@mkdir -p $(CHECK_PART)
	@$(PART_ENV) CHECK_DEF=$(PART_LAYOUT).def $(PNR) checks/hold_area.tcl > $(CHECK_PART)/hold_area.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_PART)/hold_area.log || { tail -5 $(CHECK_PART)/hold_area.log; status=1; }; exit $$status

check-hold-area-top:
	@mkdir -p $(CHECK_TOP)
	@$(TOP_ENV) $(ROUTED_VIEWS_ENV) CHECK_DEF=$(TOP_LAYOUT).def $(PNR) checks/hold_area.tcl > $(CHECK_TOP)/hold_area.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_TOP)/hold_area.log || { tail -5 $(CHECK_TOP)/hold_area.log; status=1; }; exit $$status

# floorplan of the final layouts
# $(call floorplan_final,log,environment,layout stem)
define floorplan_final
	@mkdir -p $(dir $(1))
	@$(2) CHECK_STAGE=final CHECK_DEF=$(3).def CHECK_CHAINS=$(dir $(3))reports/scan_chains.txt \
	  CHECK_PART_CHAINS=$(dir $(PART_LAYOUT))reports/scan_chains.txt \
	  $(PNR) flow/check_floorplan.tcl > $(1) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(1) || { tail -5 $(1); status=1; }; exit $$status
endef

check-floorplan-final: check-floorplan-final-part check-floorplan-final-top

check-floorplan-final-part:
	$(call floorplan_final,$(CHECK_PART)/floorplan.log,$(PART_ENV),$(PART_LAYOUT))

check-floorplan-final-top:
	$(call floorplan_final,$(CHECK_TOP)/floorplan.log,$(TOP_ENV) $(ROUTED_VIEWS_ENV),$(TOP_LAYOUT))

# static drop in scan shift, partition first, whose power the top draws
# the partition's run is kept with its status, so that the top runs after a
# partition that fails
check-ir: check-ir-part check-ir-top

$(CHECK_PART)/ir.status: FORCE
	@mkdir -p $(CHECK_PART)/ir
	@$(PART_ENV) CHECK_LAYOUT=$(PART_LAYOUT) CHECK_LIMITS=signoff/mpc_part.limits.toml CHECK_REPORT_DIR=$(CHECK_PART)/ir \
	  CHECK_POWER_OUT=$(CHECK_PART)/ir/shift_power.txt $(PNR) checks/ir_shift.tcl > $(CHECK_PART)/ir.log 2>&1; \
	  echo $$? > $@

check-ir-part: $(CHECK_PART)/ir.status
	@grep -E '^(PASS|FAIL) ' $(CHECK_PART)/ir.log || { tail -5 $(CHECK_PART)/ir.log; exit 1; }
	@exit $$(cat $<)

check-ir-top: $(CHECK_PART)/ir.status
	@mkdir -p $(CHECK_TOP)/ir
	@$(TOP_ENV) $(ROUTED_VIEWS_ENV) CHECK_LAYOUT=$(TOP_LAYOUT) CHECK_LIMITS=signoff/muang_mpc.limits.toml CHECK_REPORT_DIR=$(CHECK_TOP)/ir \
	  CHECK_BLOCK_POWER=$(CHECK_PART)/ir/shift_power.txt $(PNR) checks/ir_shift.tcl > $(CHECK_TOP)/ir.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECK_TOP)/ir.log || { tail -5 $(CHECK_TOP)/ir.log; status=1; }; exit $$status

# TopMetal2 spacing of each block's GDS, and the same on TopMetal1
check-tm2: check-tm2-part check-tm2-top

# $(call tm2,log,gds)
define tm2
	@mkdir -p $(dir $(1))
	@$(KLAYOUT) -b -r checks/tm2_spacing.py -rd gds=$(2) -rd layers="TopMetal2 TopMetal1" -rd report=$(basename $(1)).txt \
	  > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(1) || { tail -5 $(1); status=1; }; exit $$status
endef

check-tm2-part:
	$(call tm2,$(CHECK_PART)/tm2.log,$(PART_LAYOUT).gds)

check-tm2-top:
	$(call tm2,$(CHECK_TOP)/tm2.log,$(TOP_LAYOUT).gds)

# bad cases, each passing only when its check fails on the rule it breaks
# $(call expect_failure,case,log,FAIL line pattern)
define expect_failure
	@grep -E '^FAIL ' $(2) || true
	@grep -qE '$(3)' $(2) || { echo "$(1): the check did not fail on the rule the case breaks, see $(2)"; exit 1; }
	@echo "$(1): failed as expected"
endef

check-timing-case: $(CHECK_PART)/slow.spef $(CHECK_TOP)/slow.spef
	@mkdir -p $(CASE_OUT)
	@sed -f $(CASES)/timing_half_period/halve_period.sed $(SDC_TOP) > $(CASE_OUT)/timing_half_period.sdc
	@[ "$$(diff $(SDC_TOP) $(CASE_OUT)/timing_half_period.sdc | grep -c '^[<>]')" -eq 2 ] || \
	  { echo "timing_half_period: the period line of $(SDC_TOP) was not found once"; exit 1; }
	@if $(FLAT_ENV) SDC_FILE=$(CASE_OUT)/timing_half_period.sdc CORNER=slow SIGNOFF_MODE=func \
	  CHECK_NETLIST=$(top_netlist) CHECK_SPEF=$(CHECK_TOP)/slow.spef PART_NETLIST=$(PART_LAYOUT).v PART_SPEF=$(CHECK_PART)/slow.spef \
	  CHECK_REPORT=$(CASE_OUT)/timing_half_period.txt $(PNR) checks/timing.tcl > $(CASE_OUT)/timing_half_period.log 2>&1; then \
	  echo "timing_half_period: check passed a halved period"; exit 1; \
	fi
	$(call expect_failure,timing_half_period,$(CASE_OUT)/timing_half_period.log,^FAIL setup func slow: worst slack -)

check-clocks-case: $(CHECK_PART)/slow.spef
	@mkdir -p $(CASE_OUT)
	@if $(PART_ENV) CHECK_SETTINGS=$(CASES)/clock_skew_tight/settings.tcl CORNER=slow SIGNOFF_MODE=func \
	  CHECK_NETLIST=$(PART_LAYOUT).v CHECK_SPEF=$(CHECK_PART)/slow.spef CHECK_REPORT=$(CASE_OUT)/clock_skew_tight.txt \
	  $(PNR) checks/clocks.tcl > $(CASE_OUT)/clock_skew_tight.log 2>&1; then \
	  echo "clock_skew_tight: check passed a skew over its limit"; exit 1; \
	fi
	$(call expect_failure,clock_skew_tight,$(CASE_OUT)/clock_skew_tight.log,^FAIL partition func slow skew: .* limit 0.05)

check-hold-area-case:
	@mkdir -p $(CASE_OUT)
	@if $(PART_ENV) MACRO_LEFS= CHECK_DEF=$(CASES)/hold_area_raised/final.def \
	  $(PNR) checks/hold_area.tcl > $(CASE_OUT)/hold_area_raised.log 2>&1; then \
	  echo "hold_area_raised: check passed too many hold cells"; exit 1; \
	fi
	$(call expect_failure,hold_area_raised,$(CASE_OUT)/hold_area_raised.log,^FAIL hold area part: 3 hold cells)

check-ir-case: $(CHECK_PART)/ir.status
	@mkdir -p $(CASE_OUT)/ir_source_removed
	@[ -s $(CHECK_PART)/ir/VDD.sources ] && [ -s $(CHECK_PART)/ir/VSS.sources ] || \
	  { echo "ir_source_removed: the partition's run wrote no source maps"; exit 1; }
	@awk -f $(CASES)/ir_source_removed/drop_first_pin.awk $(CHECK_PART)/ir/VDD.sources > $(CASE_OUT)/ir_source_removed/VDD.sources
	@cp $(CHECK_PART)/ir/VSS.sources $(CASE_OUT)/ir_source_removed/VSS.sources
	@if $(PART_ENV) CHECK_LAYOUT=$(PART_LAYOUT) CHECK_LIMITS=signoff/mpc_part.limits.toml \
	  CHECK_REPORT_DIR=$(CASE_OUT)/ir_source_removed CHECK_SOURCES_DIR=$(CASE_OUT)/ir_source_removed \
	  $(PNR) checks/ir_shift.tcl > $(CASE_OUT)/ir_source_removed.log 2>&1; then \
	  echo "ir_source_removed: check passed a map without a source"; exit 1; \
	fi
	$(call expect_failure,ir_source_removed,$(CASE_OUT)/ir_source_removed.log,^FAIL sources VDD: [0-9]+ of [0-9]+ pin shapes)

check-floorplan-final-case:
	@mkdir -p $(CASE_OUT)
	@if $(TOP_ENV) MACRO_LEFS= BLOCK_LEFS=$(CASES)/floorplan_wide_channel/partition.lef CHECK_STAGE=final \
	  CHECK_DEF=$(CASES)/floorplan_wide_channel/top.def CHECK_CHAINS=$(CASES)/floorplan_wide_channel/scan_chains.txt \
	  CHECK_SETTINGS=$(CASES)/floorplan_wide_channel/settings.tcl \
	  $(PNR) flow/check_floorplan.tcl > $(CASE_OUT)/floorplan_wide_channel.log 2>&1; then \
	  echo "floorplan_wide_channel: check passed a channel of 90 um"; exit 1; \
	fi
	$(call expect_failure,floorplan_wide_channel,$(CASE_OUT)/floorplan_wide_channel.log,^FAIL channel: u_part0 to u_part1)

check-tm2-case:
	@mkdir -p $(CASE_OUT)
	@$(KLAYOUT) -b -r $(CASES)/tm2_close_lines/lines.py -rd output=$(CASE_OUT)/tm2_close_lines.gds > /dev/null
	@if $(KLAYOUT) -b -r checks/tm2_spacing.py -rd gds=$(CASE_OUT)/tm2_close_lines.gds -rd layers="TopMetal2 TopMetal1" \
	  > $(CASE_OUT)/tm2_close_lines.log 2>&1; then \
	  echo "tm2_close_lines: check passed lines 1 um apart"; exit 1; \
	fi
	$(call expect_failure,tm2_close_lines,$(CASE_OUT)/tm2_close_lines.log,^FAIL TM2.bR: 1 pairs)
