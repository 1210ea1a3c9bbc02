# Floorplan checks on the placed design, one PASS or FAIL line each, for the
# flow's CI target. Nothing here stops the flow. Before legalization the
# cells stand off their rails, so the grid is then checked as at the
# floorplan, with the cells' supply pins checked by their nets alone.
# Callers set check_report and check_legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set results {}

proc ::fcp_check {name passed detail} {
  upvar 1 results results
  lappend results [format "%s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
::fcp_check macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  ::fcp_check macro_inside_core $inside $name
  ::fcp_check macro_on_grid [expr {$x % $grid == 0 && $y % $grid == 0}] "$name at $x $y"
  set orient [$inst getOrient]
  ::fcp_check macro_orientation [expr {$orient in {R0 MX}}] "$name $orient"
  set status [$inst getPlacementStatus]
  ::fcp_check macro_fixed [expr {$status in {FIRM LOCKED COVER}}] "$name $status"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] ||
                     [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    ::fcp_check macro_overlap $apart "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
  }
}

# SUPPLIES
set floating 0
set first ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr floating
      if {$first eq ""} {
        set first "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
::fcp_check supply_pins [expr {$floating == 0}] "$floating unconnected $first"
foreach net_name {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/fcp_grid_$net_name.rpt
  file delete $error_file
  set grid_options [expr {$check_legalized ? {} : {-floorplanning}}]
  set failed [catch {check_power_grid -net $net_name -error_file $error_file {*}$grid_options} message]
  ::fcp_check supply_grid [expr {!$failed && ![file exists $error_file]}] "$net_name [string map {\n { }} $message]"
}

set stream [open $check_report w]
puts $stream [join $results \n]
close $stream
