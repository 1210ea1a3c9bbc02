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

# SPARES
# About 1.4% of the partition's final standard-cell area, which placement
# holds before the tree and repairs come in. The cover of the registers
# needs about 12 clusters, and utilization leaves room for about 13.
export FCP_SPARE_SHARE = 0.0145

# CLOCK TREE
export POST_CTS_TCL = $(FCP_LEVEL_DIR)/post_cts.tcl

# REPAIR
# Hold into the SRAMs' address pins loses about 0.1 ns from the global
# route's estimate to the extracted routing, and the routed ECO repairs
# again on extracted wires in every mode and corner. With the spares in,
# a margin of 0.15 ns here found 512 ends under it and put the partition
# at 54.14% utilization; 0.12 ns found 115 and gave 53.55%.
export HOLD_SLACK_MARGIN = 0.13

# INPUTS
export SYNTH_NETLIST_FILES = $(FCP_BUILD)/synth/fcp_probe.v
export SDC_FILE = $(FCP_SDC)
