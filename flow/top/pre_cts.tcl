source $::env(FCP_FLOW_DIR)/hooks/derate.tcl
source $::env(FCP_LEVEL_DIR)/reset_trunk.tcl
source $::env(FCP_LEVEL_DIR)/clock_trunk.tcl

# The tree builder works below the taps alone, and no tree waits for
# another: the trunks and the balance after the tree set the depths.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -no_tree_balance [list -clk_nets $::fcp_tap_nets]]
