# Macros first, so that the pins are placed knowing where they stand
source $::env(FCP_FLOW_DIR)/macros.tcl
source $::env(FCP_FLOW_DIR)/pins.tcl

