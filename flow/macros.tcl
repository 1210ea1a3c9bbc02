# Macro places from the floorplan generator. Each role names a master and a
# pattern on the instance name; a role that finds no instance, or more than
# one, stops the floorplan.
source $::env(FCP_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACES
set placed {}
foreach macro $::floorplan_macros {
  set master [dict get $macro master]
  set pattern [dict get $macro match]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro role [dict get $macro role]: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro x] [dict get $macro y]] \
    -orientation [dict get $macro orient] -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
  puts "macro [dict get $macro role]: [$inst getName] at [dict get $macro x] [dict get $macro y] [dict get $macro orient]"
}

# Every block in the netlist must have a role.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# KEEP-OUTS
# Halos and the channels between partitions hold no cells.
foreach box $::floorplan_keepouts {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
puts "keep-outs: [llength $::floorplan_keepouts]"

# Areas where the placer may fill only part of the rows
foreach box $::floorplan_partial_keepouts {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity [expr {100.0 * $::floorplan_partial_density}]
}
puts "partial keep-outs: [llength $::floorplan_partial_keepouts] at [expr {100.0 * $::floorplan_partial_density}]%"
