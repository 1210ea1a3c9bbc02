export DESIGN_NAME = fcp_top
export DESIGN_NICKNAME = fcp_top
export FCP_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FCP_LEVEL_DIR)/../platform.mk

# MACROS
# The four partitions are the placed partition's abstract.
PROBE_VIEWS = $(FCP_BUILD)/../fcp_probe/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PROBE_VIEWS)/fcp_probe.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PROBE_VIEWS)/fcp_probe_slow.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                       $(PROBE_VIEWS)/fcp_probe_typ.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PROBE_VIEWS)/fcp_probe_fast.lib

# INPUTS
export SYNTH_NETLIST_FILES = $(FCP_BUILD)/synth/fcp_top.v
export SDC_FILE = $(FCP_SDC)
