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
export POST_FLOORPLAN_TCL = $(FCP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FCP_LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export POST_GLOBAL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export PRE_DETAIL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/derate.tcl
export POST_DETAIL_PLACE_TCL = $(FCP_FLOW_DIR)/hooks/post_detail_place.tcl
export TNS_END_PERCENT = 100
