# hand-off views of both levels for chip integration
# the routed layouts, sign-off's parasitics and the timed runs' SDF are no
# prerequisites, so that nothing of the flow, sign-off or the timed runs is
# made again: the target checks that they exist and stops if one is missing

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture bist
HANDOFF_RUN ?= $(notdir $(realpath $(BUILD)))

# the top's routed layout and sign-off: release 2.0's top by default, and
# with HANDOFF_TOP=eco the ECO's top that releases 1.2 and 1.3 shipped
HANDOFF_TOP ?= top
handoff_top_signoff_top = muang_mpc
handoff_top_signoff_eco = muang_mpc_eco
HANDOFF_TOP_LAYOUT = $(BUILD)/$(HANDOFF_TOP)
HANDOFF_TOP_SIGNOFF = $(BUILD)/signoff/$(handoff_top_signoff_$(HANDOFF_TOP))
handoff_layout = $(if $(filter part,$(1)),$(BUILD)/part,$(HANDOFF_TOP_LAYOUT))
handoff_signoff = $(if $(filter part,$(1)),$(BUILD)/signoff/mpc_part,$(HANDOFF_TOP_SIGNOFF))

handoff_design = $(if $(filter part,$(1)),mpc_part,muang_mpc)
handoff_dir = $(HANDOFF)/$(call handoff_design,$(1))

# every SPEF is sign-off's of the corner, and every SDF the one that the
# timed simulations read, both copied unchanged
# $(call handoff_signoff_spef,level,corner), $(call handoff_timed_sdf,level,corner)
handoff_signoff_spef = $(call handoff_signoff,$(1))/parasitics/$(signoff_corner_$(2)).spef
handoff_timed_sdf = $(TIMED_SDF)/$(call handoff_design,$(1))_$(2).sdf

HANDOFF_LAYOUT_INPUTS = $(foreach level,part top,$(addprefix $(call handoff_layout,$(level))/final.,odb def gds v))
HANDOFF_INPUTS = $(HANDOFF_LAYOUT_INPUTS) \
  $(foreach level,part top,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_spef,$(level),$(corner)) \
  $(call handoff_timed_sdf,$(level),$(corner)) $(patsubst %.sdf,%.stamp,$(call handoff_timed_sdf,$(level),$(corner)))))
HANDOFF_LAYOUTS = $(foreach level,part top,--layout $(level)=$(call handoff_layout,$(level)))
HANDOFF_SOURCES = $(foreach level,part top,--signoff $(level)=$(call handoff_signoff,$(level))) --timed-sdf $(TIMED_SDF)

# the top's sessions read the partition's hand-off views
HANDOFF_BLOCK_ENV = BLOCK_LEFS=$(HANDOFF)/mpc_part/mpc_part.lef \
  BLOCK_LIBS_SLOW=$(HANDOFF)/mpc_part/mpc_part_slow.lib \
  BLOCK_LIBS_TYP=$(HANDOFF)/mpc_part/mpc_part_typ.lib \
  BLOCK_LIBS_FAST=$(HANDOFF)/mpc_part/mpc_part_fast.lib
handoff_env = $(if $(filter part,$(1)),$(PART_ENV),$(TOP_ENV) $(HANDOFF_BLOCK_ENV))

# the timing views hold the arcs of every mode, with test_mode and scan_en
# free: the partition's in its constraints' own abstract mode, as the top was
# built against them, and the top's from a copy of its constraints without
# the case analysis of the two, read in shift mode, which also times
# rst_core_n as a data input
HANDOFF_VIEW_MODE_part = abstract
HANDOFF_VIEW_MODE_top = shift
HANDOFF_VIEW_SDC_part = $(SDC_PART)
HANDOFF_VIEW_SDC_top = $(HANDOFF_WORK)/muang_mpc_views_source.sdc

# $(call handoff_session,log,environment,script)
define handoff_session
	@$(2) $(PNR) $(3) > $(1) 2>&1 || { tail -n 20 $(1); echo "handoff: $(3) failed, see $(1)"; exit 1; }
endef

# $(call handoff_level,level)
define handoff_level
	@echo "handoff: $(call handoff_design,$(1)) parasitics from $(call handoff_signoff,$(1))/parasitics"
	$(foreach corner,$(HANDOFF_CORNERS),
	@cp $(call handoff_signoff_spef,$(1),$(corner)) $(call handoff_dir,$(1))/$(call handoff_design,$(1))_$(corner).spef)
	@echo "handoff: $(call handoff_design,$(1)) views"
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call handoff_session,$(HANDOFF_LOGS)/$(call handoff_design,$(1))_views_$(corner).log,$(call handoff_env,$(1)) \
	  SDC_FILE=$(HANDOFF_VIEW_SDC_$(1)) MODE=$(HANDOFF_VIEW_MODE_$(1)) CORNER=$(corner) STAGE_INPUT=$(call handoff_layout,$(1))/final.odb \
	  HANDOFF_STEM=$(call handoff_dir,$(1))/$(call handoff_design,$(1)) \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/$(call handoff_design,$(1))_$(corner).spef \
	  VIEWS_SDC=$(HANDOFF_WORK)/$(call handoff_design,$(1))_views.sdc,flow/handoff_views.tcl))
	@echo "handoff: $(call handoff_design,$(1)) netlists"
	$(call handoff_session,$(HANDOFF_LOGS)/$(call handoff_design,$(1))_netlist.log,$(call handoff_env,$(1)) \
	  MODE=func STAGE_INPUT=$(call handoff_layout,$(1))/final.odb \
	  HANDOFF_STEM=$(call handoff_dir,$(1))/$(call handoff_design,$(1)),flow/handoff_netlist.tcl)
	@echo "handoff: $(call handoff_design,$(1)) constraints"
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
	$(call handoff_session,$(HANDOFF_LOGS)/$(call handoff_design,$(1))_sdc_$(mode)_$(corner).log,$(call handoff_env,$(1)) \
	  SIGNOFF_MODE=$(mode) CORNER=$(corner) STAGE_INPUT=$(call handoff_layout,$(1))/final.odb \
	  HANDOFF_SPEF=$(call handoff_dir,$(1))/$(call handoff_design,$(1))_$(corner).spef \
	  HANDOFF_SDC=$(call handoff_dir,$(1))/$(call handoff_design,$(1))_$(mode)_$(corner).sdc \
	  HANDOFF_BUDGETS=$(HANDOFF_WORK)/budgets/$(call handoff_design,$(1))_$(mode)_$(corner).json,flow/handoff_sdc.tcl)))
	@echo "handoff: $(call handoff_design,$(1)) SDF from $(TIMED_SDF)"
	$(foreach corner,$(HANDOFF_CORNERS),
	@cp $(call handoff_timed_sdf,$(1),$(corner)) $(call handoff_dir,$(1))/)
	@cp $(call handoff_layout,$(1))/final.gds $(call handoff_dir,$(1))/$(call handoff_design,$(1)).gds
endef

.PHONY: handoff handoff-views handoff-check handoff-check-cases handoff-sdf-signoff

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory handoff-check; status=$$?; \
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) --readback $$status \
	  --inputs "$(HANDOFF_INPUTS)" $(HANDOFF_LAYOUTS) || status=1; \
	echo "handoff: $$(( $$(date +%s) - start )) s"; exit $$status

handoff-views:
	@[ -n "$(handoff_top_signoff_$(HANDOFF_TOP))" ] || { echo "handoff: HANDOFF_TOP is top or eco, not $(HANDOFF_TOP)"; exit 1; }
	@missing=; for file in $(HANDOFF_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; \
	  echo "handoff: the layouts come from the flow, the parasitics from make signoff, the SDF from make sdf"; exit 1; fi
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/mpc_part $(HANDOFF)/muang_mpc $(HANDOFF_LOGS) $(HANDOFF_WORK)/budgets
	@sha256sum $(HANDOFF_INPUTS) > $(HANDOFF_WORK)/inputs.sha256
	@python3 flow/handoff_views_sdc.py $(SDC_TOP) $(HANDOFF_VIEW_SDC_top)
	$(call handoff_level,part)
	$(call handoff_level,top)

# read-back of the views from the hand-off folder, the kit and the routed DEFs
HANDOFF_CHECK_ENV = PART_MACRO_LEFS="$(call macro_lefs,$(PART_MACROS))" TOP_MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" \
  PART_MACRO_LIBS_SLOW="$(call macro_libs_slow,$(PART_MACROS))" TOP_MACRO_LIBS_SLOW="$(call macro_libs_slow,$(TOP_MACROS))" \
  PART_MACRO_LIBS_TYP="$(call macro_libs_typ,$(PART_MACROS))" TOP_MACRO_LIBS_TYP="$(call macro_libs_typ,$(TOP_MACROS))" \
  PART_MACRO_LIBS_FAST="$(call macro_libs_fast,$(PART_MACROS))" TOP_MACRO_LIBS_FAST="$(call macro_libs_fast,$(TOP_MACROS))"
HANDOFF_CHECK = $(HANDOFF_CHECK_ENV) python3 checks/handoff_check.py --folder $(HANDOFF) $(HANDOFF_LAYOUTS) \
  --pnr "$(PNR)" --klayout "$(KLAYOUT)" --allow-empty '$(GDS_ALLOW_EMPTY)' --expected tools/handoff_warnings.tsv \
  --constraints part=$(SDC_PART) --constraints top=$(SDC_TOP) $(HANDOFF_SOURCES)

# stop when the views were made from other inputs, such as another HANDOFF_TOP
define handoff_same_layouts
	@sha256sum $(HANDOFF_INPUTS) | cmp -s - $(HANDOFF_WORK)/inputs.sha256 || \
	  { echo "$@: the views in $(HANDOFF) were not made from the layouts, parasitics and SDF of HANDOFF_TOP=$(HANDOFF_TOP)"; exit 1; }
endef

handoff-check:
	$(handoff_same_layouts)
	@rm -rf $(HANDOFF_WORK)/check
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check --summary $(HANDOFF_WORK)/readback.json

# the hand-off SDF against the timed simulations' SDF, path by path on the
# arcs that the read-back compared; it writes no SDF, so that a stale one
# shows as a difference instead of being replaced
handoff-sdf-signoff:
	$(handoff_same_layouts)
	@python3 checks/handoff_sdf_signoff.py --folder $(HANDOFF) --signoff $(TIMED_SDF) --output $(HANDOFF_WORK)/sdf_signoff.tsv

# bad cases, each passing only when the read-back fails on the fault it holds
HANDOFF_CASES = $(HANDOFF_WORK)/cases

handoff-check-cases:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@[ -f $(HANDOFF)/muang_mpc/muang_mpc_slow.lib ] || { echo "handoff-check-cases: no views, run make handoff first"; exit 1; }
	$(handoff_same_layouts)
	@python3 tests/cases/handoff_liberty_arc/scale_arc.py $(HANDOFF)/muang_mpc/muang_mpc_slow.lib est_valid 1.05 \
	  $(HANDOFF_CASES)/muang_mpc_slow.lib
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/liberty_arc --only compare --levels top --corners slow \
	  --replace muang_mpc/muang_mpc_slow.lib=$(HANDOFF_CASES)/muang_mpc_slow.lib > $(HANDOFF_CASES)/liberty_arc.log 2>&1; then \
	  echo "handoff_liberty_arc: the read-back passed an arc 5% off"; exit 1; \
	fi
	$(call expect_failure,handoff_liberty_arc,$(HANDOFF_CASES)/liberty_arc.log,^FAIL compare muang_mpc slow: .*est_valid max clk_core rise: view)
	@python3 tests/cases/handoff_sdc_port/add_port.py $(HANDOFF)/muang_mpc/muang_mpc_func_slow.sdc est_ready_spare \
	  $(HANDOFF_CASES)/muang_mpc_func_slow.sdc
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdc_port --only timing --levels top --corners slow --modes func \
	  --replace muang_mpc/muang_mpc_func_slow.sdc=$(HANDOFF_CASES)/muang_mpc_func_slow.sdc > $(HANDOFF_CASES)/sdc_port.log 2>&1; then \
	  echo "handoff_sdc_port: the read-back passed a constraint on a missing port"; exit 1; \
	fi
	$(call expect_failure,handoff_sdc_port,$(HANDOFF_CASES)/sdc_port.log,^FAIL constraints muang_mpc func slow: .* read with [1-9][0-9]* lines)
	@python3 tests/cases/handoff_sdc_loose/loosen_output.py $(HANDOFF)/muang_mpc/muang_mpc_func_slow.sdc est_valid 0.5 \
	  $(HANDOFF_CASES)/muang_mpc_func_slow_loose.sdc
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdc_loose --only slack --levels top --corners slow --modes func \
	  --replace muang_mpc/muang_mpc_func_slow.sdc=$(HANDOFF_CASES)/muang_mpc_func_slow_loose.sdc > $(HANDOFF_CASES)/sdc_loose.log 2>&1; then \
	  echo "handoff_sdc_loose: the read-back passed an output delay 0.5 ns loose"; exit 1; \
	fi
	$(call expect_failure,handoff_sdc_loose,$(HANDOFF_CASES)/sdc_loose.log,^FAIL port slack muang_mpc func slow: .*est_(valid|data\[[0-9]+\]) output: hand-off [0-9.]+ ns, project [0-9.]+ ns, [0-9.]+ ns optimistic)
	@python3 tests/cases/handoff_sdc_loose/loosen_output.py $(HANDOFF)/muang_mpc/muang_mpc_func_slow.sdc est_valid -0.18 \
	  $(HANDOFF_CASES)/muang_mpc_func_slow_credit.sdc
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdc_credit --only slack --levels top --corners slow --modes func \
	  --replace muang_mpc/muang_mpc_func_slow.sdc=$(HANDOFF_CASES)/muang_mpc_func_slow_credit.sdc > $(HANDOFF_CASES)/sdc_credit.log 2>&1; then \
	  echo "handoff_sdc_credit: the read-back passed output delays without the clock path credit"; exit 1; \
	fi
	$(call expect_failure,handoff_sdc_credit,$(HANDOFF_CASES)/sdc_credit.log,^FAIL port slack muang_mpc func slow: .*est_(valid|data\[[0-9]+\]) output: hand-off [0-9.]+ ns, project [0-9.]+ ns, [0-9.]+ ns pessimistic)
	@python3 tests/cases/handoff_liberty_scan/drop_pin_arcs.py $(HANDOFF)/muang_mpc/muang_mpc_slow.lib scan_en \
	  $(HANDOFF_CASES)/muang_mpc_slow_scan.lib
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/liberty_scan --only compare --levels top --corners slow --modes shift \
	  --replace muang_mpc/muang_mpc_slow.lib=$(HANDOFF_CASES)/muang_mpc_slow_scan.lib > $(HANDOFF_CASES)/liberty_scan.log 2>&1; then \
	  echo "handoff_liberty_scan: the read-back passed a view without the scan enable's arcs"; exit 1; \
	fi
	$(call expect_failure,handoff_liberty_scan,$(HANDOFF_CASES)/liberty_scan.log,^FAIL compare muang_mpc slow: .*scan_en max clk_core rise: a routed path without an arc in the view)
	@python3 tests/cases/handoff_sdf_scaled/scale_sdf.py $(HANDOFF)/muang_mpc/muang_mpc_slow.sdf est_valid 1.05 \
	  $(HANDOFF_CASES)/muang_mpc_slow_scaled.sdf
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdf_scaled --only sdf --levels top --corners slow \
	  --replace muang_mpc/muang_mpc_slow.sdf=$(HANDOFF_CASES)/muang_mpc_slow_scaled.sdf > $(HANDOFF_CASES)/sdf_scaled.log 2>&1; then \
	  echo "handoff_sdf_scaled: the read-back passed an SDF with one cell's delays 5% up"; exit 1; \
	fi
	$(call expect_failure,handoff_sdf_scaled,$(HANDOFF_CASES)/sdf_scaled.log,^FAIL sdf delays muang_mpc slow: .*output[0-9]+ A->X (rise|fall) (min|max): SDF [0-9.]+ ns)
	@python3 tests/cases/sdf_instance_removed/edit_sdf.py --remove u_part0/u_back/u_loop_mem/u_macro \
	  $(HANDOFF)/muang_mpc/muang_mpc_slow.sdf $(HANDOFF_CASES)/muang_mpc_slow_instance.sdf
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdf_instance --only sdf --levels top --corners slow \
	  --replace muang_mpc/muang_mpc_slow.sdf=$(HANDOFF_CASES)/muang_mpc_slow_instance.sdf > $(HANDOFF_CASES)/sdf_instance.log 2>&1; then \
	  echo "handoff_sdf_instance: the read-back passed an SDF without one instance"; exit 1; \
	fi
	$(call expect_failure,handoff_sdf_instance,$(HANDOFF_CASES)/sdf_instance.log,^FAIL sdf instances muang_mpc slow: .*1 missing from the SDF: u_part0/u_back/u_loop_mem/u_macro)
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdf_corner --only sdf --levels top --corners slow \
	  --replace muang_mpc/muang_mpc_slow.sdf=$(HANDOFF)/muang_mpc/muang_mpc_fast.sdf > $(HANDOFF_CASES)/sdf_corner.log 2>&1; then \
	  echo "handoff_sdf_corner: the read-back passed the fast SDF as the slow one"; exit 1; \
	fi
	$(call expect_failure,handoff_sdf_corner,$(HANDOFF_CASES)/sdf_corner.log,^FAIL sdf file muang_mpc slow: .*names 1.320::1.320 V and -40.000::-40.000 C)
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdf_simulated --only sources --levels top --corners slow \
	  --replace muang_mpc/muang_mpc_slow.sdf=$(HANDOFF_CASES)/muang_mpc_slow_scaled.sdf > $(HANDOFF_CASES)/sdf_simulated.log 2>&1; then \
	  echo "handoff_sdf_simulated: the read-back passed an SDF that the timed runs did not read"; exit 1; \
	fi
	$(call expect_failure,handoff_sdf_simulated,$(HANDOFF_CASES)/sdf_simulated.log,^FAIL sdf source muang_mpc slow: [^:]*: differs from the timed runs. .*/muang_mpc_slow.sdf)
	@mkdir -p $(HANDOFF_CASES)/timed_sdf
	@ln -s $(abspath $(TIMED_SDF))/muang_mpc_slow.sdf $(HANDOFF_CASES)/timed_sdf/
	@sed -E 's/^[0-9a-f]{64}(  .*parasitics)/$(subst x,0000000000000000,xxxx)\1/' $(TIMED_SDF)/muang_mpc_slow.stamp > $(HANDOFF_CASES)/timed_sdf/muang_mpc_slow.stamp
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/sdf_stamp --only sources --levels top --corners slow \
	  --timed-sdf $(HANDOFF_CASES)/timed_sdf > $(HANDOFF_CASES)/sdf_stamp.log 2>&1; then \
	  echo "handoff_sdf_stamp: the read-back passed an SDF written from other parasitics"; exit 1; \
	fi
	$(call expect_failure,handoff_sdf_stamp,$(HANDOFF_CASES)/sdf_stamp.log,^FAIL sdf source muang_mpc slow: .* was not written from the sign-off parasitics .*/slow_1p08V_125C.spef)
	@if $(HANDOFF_CHECK) --work $(HANDOFF_CASES)/spef_source --only sources --levels part --corners fast \
	  --replace mpc_part/mpc_part_fast.spef=$(call handoff_signoff_spef,part,typ) > $(HANDOFF_CASES)/spef_source.log 2>&1; then \
	  echo "handoff_spef_source: the read-back passed sign-off's typical SPEF as the fast one"; exit 1; \
	fi
	$(call expect_failure,handoff_spef_source,$(HANDOFF_CASES)/spef_source.log,^FAIL spef source mpc_part fast: [^ ]* differs from sign-off.s .*/fast_1p32V_m40C.spef)
