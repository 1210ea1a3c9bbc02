export DESIGN_NAME = fcp_probe
export DESIGN_NICKNAME = fcp_probe
export FCP_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FCP_LEVEL_DIR)/../platform.mk

# MACROS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# CLOCK TREE
export POST_CTS_TCL = $(FCP_LEVEL_DIR)/post_cts.tcl

# REPAIR
# Hold into the SRAMs' address pins loses about 0.1 ns from the global
# route's estimate to the extracted routing, so the margin is half as much
# again as the platform's.
export HOLD_SLACK_MARGIN = 0.15

# INPUTS
export SYNTH_NETLIST_FILES = $(FCP_BUILD)/synth/fcp_probe.v
export SDC_FILE = $(FCP_SDC)
