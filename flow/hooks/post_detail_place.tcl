source $::env(FCP_FLOW_DIR)/hooks/timing_report.tcl
::fcp_report_placement detail_place

set check_report $::env(REPORTS_DIR)/fcp_checks_placed.rpt
set check_legalized 1
source $::env(FCP_FLOW_DIR)/checks.tcl
