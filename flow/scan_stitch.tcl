# SCAN CHAIN PLAN
# Cuts the scan flops into eight chains of equal length in a snake over
# 50 um columns of the global placement. The chains are not wired yet, so
# this writes the plan only, for the scan work to follow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {50 * $dbu}]

set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend entries [list $column $key [$inst getName]]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $entries]]

set chains 8
set count [llength $order]
set report [open $::env(REPORTS_DIR)/fcp_scan_plan.rpt w]
puts $report "scan flops $count, chains $chains, not stitched"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  if {$last < $first} {
    puts $report "chain $chain: empty"
    continue
  }
  puts $report [format "chain %d: %d flops, %s .. %s" $chain [expr {$last - $first + 1}] \
    [lindex $order $first 2] [lindex $order $last 2]]
}
close $report
