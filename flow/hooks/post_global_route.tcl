# REROUTE
# The repairs after global routing can leave one gcell a track over, which
# the last incremental route's congestion report names. Further incremental
# routes of no edits reroute round it, up to three times, until the router
# writes no report, which it does only where overflow is left.
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/congestion_post_reroute_$round.rpt
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
  if {![file exists $report]} {
    break
  }
}

source $::env(FCP_FLOW_DIR)/hooks/stage_report.tcl
set ::clock_tree_built 1
::fcp_report_stage global_route
