source $::env(FCP_FLOW_DIR)/hooks/stage_report.tcl
set ::clock_tree_built 1
::fcp_report_stage global_route
