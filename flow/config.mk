# platform and kit files, read where they lie
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC_HELPER_DIR ?= /opt/signoff

TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

PART_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist

macro_lefs = $(foreach m,$(1),$(SRAM_DIR)/lef/$(m).lef)
macro_libs_slow = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
macro_libs_fast = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
macro_libs_typ = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# clock gates and latches only where the RTL instantiates them, scan flops only
# from the swap after the floorplan
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
  sg13g2_fill* sg13g2_decap* sg13g2_buf_16 sg13g2_inv_16

# repair may size and buffer, but adds no clock gate, latch or three-state driver
PNR_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*

RTL_DIR ?= rtl
RTL_COMMON = $(sort $(wildcard $(RTL_DIR)/common/*.sv))
RTL_PART = $(sort $(wildcard $(RTL_DIR)/part/*.sv))
RTL_TOP = $(sort $(wildcard $(RTL_DIR)/top/*.sv))

SDC_PART ?= constraints/mpc_part.sdc
SDC_TOP ?= constraints/muang_mpc.sdc

# a mode outside func, shift, capture and bist leaves the test controls free,
# so the flow times all modes at once
MODE ?= flow
