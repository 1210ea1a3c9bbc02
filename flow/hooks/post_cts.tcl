# TIMING REPAIR BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again
# before repair. The stage's own repair is skipped for this reason.
set ::clock_tree_built 1
source $::env(FCP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(FCP_FLOW_DIR)/hooks/stage_report.tcl
::fcp_report_stage cts
