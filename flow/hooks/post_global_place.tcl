source $::env(FCP_FLOW_DIR)/hooks/timing_report.tcl
source $::env(FCP_FLOW_DIR)/ties.tcl
source $::env(FCP_FLOW_DIR)/spares.tcl
source $::env(FCP_FLOW_DIR)/scan_stitch.tcl
::fcp_report_placement global_place
check_setup -verbose > $::env(REPORTS_DIR)/fcp_check_setup.rpt

set check_report $::env(REPORTS_DIR)/fcp_checks.rpt
set check_legalized 0
source $::env(FCP_FLOW_DIR)/checks.tcl
