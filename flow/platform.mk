# Settings shared by both levels. The level's config.mk sets FCP_LEVEL_DIR
# (its own folder) and FCP_BUILD (its build folder) before including this.

export PLATFORM = ihp-sg13g2
export FCP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0

# FLOORPLAN
# The generator's numbers, macro places and pins. Macros and pins are
# placed with the outline, so the macro and pin placers of the later steps
# find nothing left to do. The macro placer's own halos are turned off, as
# the outline has keep-outs of its own.
export FCP_FLOORPLAN = $(FCP_BUILD)/floorplan/floorplan.tcl
include $(FCP_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(FCP_FLOW_DIR)/outline.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(FCP_FLOW_DIR)/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FCP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FCP_LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60

# TIES AND SPARES
# Constant pins share a tie within this reach of the group's first pin, so
# a tie net spans at most twice it (flow/ties.tcl). Every register lies
# within the spare reach of a spare cluster; the level's config gives the
# spare area as a share of its standard cells (flow/spares.tcl).
export FCP_TIE_REACH = 30
export FCP_SPARE_REACH = 250
export PRE_GLOBAL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export POST_GLOBAL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export POST_DETAIL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/post_detail_place.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree's leaves too. The tree builder
# trades skew for slack unless bounded, and CTS_ARGS replaces the flow's own
# arguments, so the cluster size and buffer distance are repeated there.
# At the partition's 277 rows the builder's own slew aim (84 ps) took 200
# leaf buffers up to sg13g2_buf_16, 7,700 um2 more than at the first
# outline, which put utilization after routing at 55.1%. An aim of 100 ps
# at slow keeps the leaves at sg13g2_buf_4 and sg13g2_buf_8, and stays well
# under the 150 ps limit at typical.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
CTS_MAX_SKEW = 0.2
CTS_MAX_SLEW = 0.1
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export POST_CTS_TCL = $(FCP_FLOW_DIR)/hooks/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FCP_FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FCP_FLOW_DIR)/hooks/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FCP_FLOW_DIR)/hooks/pre_detail_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(FCP_FLOW_DIR)/hooks/post_final_report.tcl
