# Timing and size of the placed design, into the flow's reports folder
proc ::fcp_report_placement {stage} {
  set report $::env(REPORTS_DIR)/fcp_$stage.rpt
  set_timing_derate -late 1.05
  estimate_parasitics -placement

  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    if {[$master findMTerm SCE] ne "NULL"} {
      incr flops
    }
    if {[string match *buf* [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]

  set stream [open $report w]
  puts $stream "stage $stage"
  puts $stream "cells $cells"
  puts $stream "scan_flops $flops"
  puts $stream "buffers $buffers"
  puts $stream [format "cell_area_um2 %.0f" $area]
  puts $stream [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $stream [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $stream

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 >> $report
  report_design_area >> $report
  puts "placement report: $report"
}
