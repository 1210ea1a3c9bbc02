export DESIGN_NAME = fcp_top
export DESIGN_NICKNAME = fcp_top
export FCP_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FCP_LEVEL_DIR)/../platform.mk

# MACROS
# The four partitions are the routed partition's views and GDS.
PROBE_VIEWS = $(FCP_BUILD)/../fcp_probe/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PROBE_VIEWS)/fcp_probe.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(FCP_BUILD)/../fcp_probe/final.gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(PROBE_VIEWS)/fcp_probe_slow.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                       $(PROBE_VIEWS)/fcp_probe_typ.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(PROBE_VIEWS)/fcp_probe_fast.lib

# PLACEMENT
# The top's utilization is not a target. At the partitions' density of
# 0.60 the placer packed the south spine under the fit region to 59%, where
# the fit region held 46%, and global routing overflowed in the spine at
# the channel mouths on Metal2. At 0.50 the spine holds less of the fit's
# logic and routes with no overflow.
export PLACE_DENSITY = 0.50

# SPARES
# About 2.3% of the top's final standard-cell area, which placement holds
# before the tree and repairs come in.
export FCP_SPARE_SHARE = 0.025

# CLOCK TREE
# The trunks are built ahead of the tree builder, which then works below
# their taps, and the groups are balanced after it.
export PRE_CTS_TCL = $(FCP_LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FCP_LEVEL_DIR)/post_cts.tcl

# REPAIR
# Hold gets a small margin only: the routed ECO repairs hold again in every
# mode and corner on extracted wires, and with 0.15 ns here the flow padded
# 1,764 clk_core paths at fast that sign-off then found with at least
# 0.09 ns to spare (hold-fix share 5.4%). Setup at
# sign-off read 0.6 ns less than the flow's own final figure, on the
# bridge's response path, whose long wires the router lengthened and whose
# extraction at the slow corner takes the maximum RC.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.7

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FCP_LEVEL_DIR)/pre_global_route.tcl

# INPUTS
export SYNTH_NETLIST_FILES = $(FCP_BUILD)/synth/fcp_top.v
export SDC_FILE = $(FCP_SDC)
