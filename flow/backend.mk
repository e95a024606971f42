# clock tree, routing, fill, GDS and views
# read before the Makefile sets its own variables, so targets here are named
# by BUILD alone, and only recipes, expanded later, use the rest

KLAYOUT ?= klayout

BACK_PART = $(BUILD)/part
BACK_TOP = $(BUILD)/top

# the top's later stages time the routed partition
ROUTED_VIEWS = $(BACK_PART)/views/mpc_part.lef $(BACK_PART)/views/mpc_part_slow.lib \
  $(BACK_PART)/views/mpc_part_typ.lib $(BACK_PART)/views/mpc_part_fast.lib
ROUTED_VIEWS_ENV = BLOCK_LEFS=$(BACK_PART)/views/mpc_part.lef \
  BLOCK_LIBS_SLOW=$(BACK_PART)/views/mpc_part_slow.lib \
  BLOCK_LIBS_TYP=$(BACK_PART)/views/mpc_part_typ.lib \
  BLOCK_LIBS_FAST=$(BACK_PART)/views/mpc_part_fast.lib

back_upper = $(if $(filter part,$(1)),PART,TOP)
back_views_part =
back_views_top = $(ROUTED_VIEWS_ENV)

# $(call back_stage,level,stage,input,other inputs,output)
define back_stage
$(BUILD)/$(1)/$(2).stamp: FORCE | $(3) $(4)
	$$(call stamp,$(3) $(4) flow/$(2).tcl flow/load_corners.tcl flow/settings_$(1).tcl $$(FLOW_COMMON) $$(LIB_FAST) $$(SDC_$(call back_upper,$(1))),$$(FLOW_SETTINGS))

$(5): $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$$$(date +%s); \
	$$($(call back_upper,$(1))_ENV) $$(back_views_$(1)) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ REPORT_DIR=$(BUILD)/$(1)/reports \
	$$(PNR) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; status=$$$$?; \
	echo "stage time $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/$(2).log; exit $$$$status
endef

$(eval $(call back_stage,part,cts,$(BACK_PART)/place.odb,,$(BACK_PART)/cts.odb))
$(eval $(call back_stage,part,groute,$(BACK_PART)/cts.odb,,$(BACK_PART)/groute.odb))
$(eval $(call back_stage,part,route,$(BACK_PART)/groute.odb,,$(BACK_PART)/route.odb))
$(eval $(call back_stage,part,finish,$(BACK_PART)/route.odb,,$(BACK_PART)/final.odb))

TOP_BACK_INPUTS = $(ROUTED_VIEWS) flow/trunk.tcl

$(eval $(call back_stage,top,cts,$(BACK_TOP)/place.odb,$(TOP_BACK_INPUTS),$(BACK_TOP)/cts.odb))
$(eval $(call back_stage,top,groute,$(BACK_TOP)/cts.odb,$(TOP_BACK_INPUTS),$(BACK_TOP)/groute.odb))
$(eval $(call back_stage,top,route,$(BACK_TOP)/groute.odb,$(TOP_BACK_INPUTS),$(BACK_TOP)/route.odb))
$(eval $(call back_stage,top,eco,$(BACK_TOP)/route.odb,$(TOP_BACK_INPUTS),$(BACK_TOP)/eco.odb))
$(eval $(call back_stage,top,finish,$(BACK_TOP)/eco.odb,$(TOP_BACK_INPUTS),$(BACK_TOP)/final.odb))

$(BACK_PART)/final.def $(BACK_PART)/final.v: $(BACK_PART)/final.odb
$(BACK_TOP)/final.def $(BACK_TOP)/final.v: $(BACK_TOP)/final.odb

# views of the routed partition, one corner a session, each extracted with
# its corner's rules as sign-off times it: slow with max RC, fast with min RC
VIEW_RULES = $(BUILD)/checks/rules/slow.rules $(BUILD)/checks/rules/fast.rules
$(BACK_PART)/views.stamp: FORCE | $(BACK_PART)/final.odb $(VIEW_RULES)
	$(call stamp,$(BACK_PART)/final.odb $(VIEW_RULES) flow/abstract.tcl flow/settings_part.tcl $(FLOW_COMMON) $(LIB_FAST) $(LIB_TYP) $(SDC_PART),$(FLOW_SETTINGS))

$(BACK_PART)/views/mpc_part.lef: $(BACK_PART)/views.stamp
	@mkdir -p $(BACK_PART)/logs $(@D)
	@start=$$(date +%s); \
	for corner in slow typ fast; do \
	  rules=$(PLATFORM_DIR)/rcx_patterns.rules; \
	  if [ $$corner != typ ]; then rules=$(BUILD)/checks/rules/$$corner.rules; fi; \
	  $(PART_ENV) MODE=abstract CORNER=$$corner EXTRACTION_RULES=$$rules STAGE_INPUT=$(BACK_PART)/final.odb STAGE_OUTPUT=$(BACK_PART)/views/mpc_part \
	  $(PNR) flow/abstract.tcl 2>&1 | tee $(BACK_PART)/logs/views_$$corner.log || exit 1; \
	done; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(BACK_PART)/logs/views_fast.log

$(BACK_PART)/views/mpc_part_slow.lib $(BACK_PART)/views/mpc_part_typ.lib $(BACK_PART)/views/mpc_part_fast.lib: $(BACK_PART)/views/mpc_part.lef

# GDS: the DEF with the kit's cells and memories, and at the top the partition
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
macro_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/$(m).gds)

# $(call stream,level,lefs,cell layouts)
define stream
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(abspath $(2))" -rd cell_gds="$(abspath $(3))" -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(BUILD)/$(1)/logs/gds.log; status=$$?; \
	echo "stage time $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/gds.log; exit $$status
endef

PART_GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call macro_gds,$(PART_MACROS))
TOP_GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call macro_gds,$(TOP_MACROS) $(PART_MACROS)) $(BACK_PART)/final.gds

$(BACK_PART)/final.gds: $(BACK_PART)/final.odb flow/gds.py $(PART_GDS_INPUTS)
	$(call stream,part,$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(PART_MACROS)),$(PART_GDS_INPUTS))

$(BACK_TOP)/final.gds: $(BACK_TOP)/final.odb flow/gds.py $(TOP_GDS_INPUTS)
	$(call stream,top,$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$(TOP_MACROS)) $(BACK_PART)/views/mpc_part.lef,$(TOP_GDS_INPUTS))

# pictures of the routed layouts
$(BACK_PART)/final.png: $(BACK_PART)/final.odb flow/picture.tcl
	$(PART_ENV) PICTURE_DEF=$(BACK_PART)/final.def PICTURE=$@ $(VIEWER) flow/picture.tcl

$(BACK_TOP)/final.png: $(BACK_TOP)/final.odb flow/picture.tcl
	$(TOP_ENV) $(ROUTED_VIEWS_ENV) PICTURE_DEF=$(BACK_TOP)/final.def PICTURE=$@ $(VIEWER) flow/picture.tcl

.PHONY: cts-part groute-part route-part finish-part gds-part views-part back-part
.PHONY: cts-top groute-top route-top eco-top finish-top gds-top back-top picture-final

cts-part: $(BACK_PART)/cts.odb
groute-part: $(BACK_PART)/groute.odb
route-part: $(BACK_PART)/route.odb
finish-part: $(BACK_PART)/final.odb
gds-part: $(BACK_PART)/final.gds
views-part: $(BACK_PART)/views/mpc_part.lef
back-part: gds-part views-part

cts-top: $(BACK_TOP)/cts.odb
groute-top: $(BACK_TOP)/groute.odb
route-top: $(BACK_TOP)/route.odb
eco-top: $(BACK_TOP)/eco.odb
finish-top: $(BACK_TOP)/final.odb
gds-top: $(BACK_TOP)/final.gds
back-top: gds-top

picture-final: $(BACK_PART)/final.png $(BACK_TOP)/final.png
