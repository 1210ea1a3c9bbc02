source $::env(FCP_FLOW_DIR)/hooks/timing_report.tcl
::fcp_report_placement detail_place

# REVISION TIES STAY
# Legalized now, they are fixed, so that no later placement moves them, as
# the spare cells are from the start.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.u_(high|low)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "ties: $fixed revision tie cells fixed in place"

set check_report $::env(REPORTS_DIR)/fcp_checks_placed.rpt
set check_legalized 1
source $::env(FCP_FLOW_DIR)/checks.tcl
