# HOLD CELLS AND THE SLACK THEY FOUND (run 039)
# For the partition: each hold cell of a database, and the hold slack that
# its ends had before repair, in every scene. The hold cells are those that
# the flow's repairs name hold<N> (scripts/check_holdfix.py, cell_counts.py);
# the pointer delay cells of flow/probe/post_cts.tcl (pointer_hold_<N>) are
# put in on purpose, not by a repair, and stay. A cell's ends are the pins
# and ports that its output reaches through other hold cells. The script
# takes the hold cells out, times the design again on estimated wires,
# and reports the worst hold slack through each end. A cell counts as
# padding when every end had at least the margin (0.15 ns, the partition's
# HOLD_SLACK_MARGIN) in every scene that is judged.
#
# What is estimated: wires from the cells' places (estimate_parasitics
# -placement), as the flow's hold repair behind the clock tree saw them,
# not sign-off's extraction; and "before repair" means with the hold cells
# removed from a database that had them, so sizing and the other buffers of
# the repairs stay as they were. FCP_ESTIMATE=global_routing times on the
# database's global routes instead, as the repair after global routing saw
# them; the nets that a removed cell joins keep a route that no longer
# fits their pins, so that figure is rougher.
#
# Environment: PLATFORM_DIR, SRAM_DIR, FCP_SDC (constraints/fcp_probe.sdc),
# FCP_FLOW_DIR (flow/), FCP_DB (the database, such as 4_1_cts.odb or
# 6_final.odb of the partition); FCP_HOLD_MARGIN in ns, 0.15 if not given;
# FCP_ESTIMATE, placement if not given. Prints one line a hold cell and a
# summary; writes nothing.

foreach name {PLATFORM_DIR SRAM_DIR FCP_SDC FCP_FLOW_DIR FCP_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold survey: environment variable $name is not set"
  }
}
foreach name {FCP_SDC FCP_DB} {
  if {![file readable $::env($name)]} {
    error "hold survey: $name $::env($name) cannot be read"
  }
}
set margin 0.15
if {[info exists ::env(FCP_HOLD_MARGIN)]} {
  set margin $::env(FCP_HOLD_MARGIN)
}
if {![string is double -strict $margin]} {
  error "hold survey: FCP_HOLD_MARGIN $margin is no number"
}
set estimate placement
if {[info exists ::env(FCP_ESTIMATE)]} {
  set estimate $::env(FCP_ESTIMATE)
}
if {$estimate ni {placement global_routing}} {
  error "hold survey: FCP_ESTIMATE $estimate is neither placement nor global_routing"
}

# LIBRARIES BY CORNER, as flow/probe/eco.tcl
define_corners slow typ fast
set corner_libs {}
foreach {corner cells sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib \
    $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib]
  foreach file $files {
    if {![file readable $file]} {
      error "hold survey: Liberty file $file cannot be read"
    }
    read_liberty -corner $corner $file
  }
  dict set corner_libs $corner $files
}

# DESIGN AND SCENES
# The scenes of flow/scenes.tcl: func at each corner, shift and capture at
# each corner with that corner's window between the clock pins. The tree
# stands, so clocks are propagated (the proc sets ::clock_tree_built).
read_db $::env(FCP_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "fcp_probe"} {
  error "hold survey: $::env(FCP_DB) holds no fcp_probe design"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FCP_FLOW_DIR)/scenes.tcl
::fcp_define_scenes $corner_libs $::env(FCP_SDC)
set scenes [lmap scene [sta::scenes] {$scene name}]
set func_scenes {slow typ fast}
estimate_parasitics -$estimate

# HOLD CELLS AND THEIR ENDS
set dbu [$block getDbUnitsPerMicron]
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_names [lsort -dictionary $hold_names]
if {![llength $hold_names]} {
  error "hold survey: no hold cell (hold<N>) in $::env(FCP_DB)"
}
set is_hold [dict create]
foreach name $hold_names {
  dict set is_hold $name 1
}

# The pins and ports that a cell's output reaches, through hold cells
proc ::hold_ends {name is_hold} {
  set ends {}
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $output] != 1} {
    error "hold survey: $name has [llength $output] output pins"
  }
  set net [get_nets -of_objects $output]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set owner [get_full_name [get_property $pin instance]]
    if {[dict exists $is_hold $owner]} {
      lappend ends {*}[::hold_ends $owner $is_hold]
    } else {
      lappend ends $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend ends $port
  }
  return $ends
}

set cells {}
foreach name $hold_names {
  set master [[$block findInst $name] getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set ends [::hold_ends $name $is_hold]
  if {![llength $ends]} {
    error "hold survey: $name drives no pin or port"
  }
  dict set cells $name [dict create master [$master getName] area $cell_area ends $ends]
}

proc ::worst_hold {scenes} {
  set result {}
  foreach scene $scenes {
    lappend result [format %.3f [worst_slack -min -scene $scene]]
  }
  return $result
}
set worst_with [::worst_hold $scenes]

# REMOVAL
# remove_buffers with no names strips every buffer, clock tree included, so
# it gets the hold cells by name and never an empty list.
if {![llength $hold_names]} {
  error "hold survey: no hold cell to remove"
}
remove_buffers [get_cells $hold_names]
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $is_hold [$inst getName]]} {
    incr left
  }
}
if {$left} {
  error "hold survey: $left of [llength $hold_names] hold cells were not removed"
}
estimate_parasitics -$estimate
set worst_without [::worst_hold $scenes]

# SLACK AT THE ENDS
# The worst hold path through each end in each scene; an end with no timed
# hold path in a scene gives none there.
proc ::end_slack {end scene} {
  set paths [find_timing_paths -through $end -path_delay min -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}
proc ::show {value width} {
  if {$value eq "none"} {
    return [format %${width}s none]
  }
  return [format %${width}.3f $value]
}
proc ::min_slack {values} {
  set known [lsearch -all -inline -not -exact $values none]
  return [expr {[llength $known] ? [tcl::mathfunc::min {*}$known] : "none"}]
}

puts "hold survey of $::env(FCP_DB)"
puts "estimated: parasitics by estimate_parasitics -$estimate, not sign-off's extraction;\
  slack before repair = with the [llength $hold_names] hold cells removed, other repair changes kept"
puts "margin $margin ns; scenes $scenes"
puts [format "%-13s %s" "worst with" $worst_with]
puts [format "%-13s %s" "worst without" $worst_without]
puts [format "%-10s %-22s %7s %4s %-44s %s %s %s %s" cell master area_um2 ends first_end \
  [join [lmap scene $scenes {format %12s $scene}] " "] [format %12s func] [format %12s all] class]

set classes {padding_all padding_func padding_fast under_margin violating untimed}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set by_master [dict create]
foreach name $hold_names {
  set cell [dict get $cells $name]
  set per_scene {}
  foreach scene $scenes {
    set values [lmap end [dict get $cell ends] {::end_slack $end $scene}]
    lappend per_scene [::min_slack $values]
  }
  set func [::min_slack [lmap scene $scenes slack $per_scene {
    expr {$scene in $func_scenes ? $slack : "none"}}]]
  set all [::min_slack $per_scene]
  set fast [lindex $per_scene [lsearch -exact $scenes fast]]

  # Classes: padding in every scene, in the func scenes, at fast in func;
  # otherwise under the margin, violating or not timed.
  set marks {}
  if {$all eq "none"} {
    lappend marks untimed
  } elseif {$all >= $margin} {
    lappend marks padding_all
  } elseif {$all >= 0} {
    lappend marks under_margin
  } else {
    lappend marks violating
  }
  if {$func ne "none" && $func >= $margin} {
    lappend marks padding_func
  }
  if {$fast ne "none" && $fast >= $margin} {
    lappend marks padding_fast
  }
  foreach mark $marks {
    incr count($mark)
    set area($mark) [expr {$area($mark) + [dict get $cell area]}]
  }
  if {"padding_all" in $marks} {
    dict incr by_master [dict get $cell master]
  }
  set first [get_full_name [lindex [dict get $cell ends] 0]]
  puts [format "%-10s %-22s %7.2f %4d %-44s %s %s %s %s" $name [dict get $cell master] [dict get $cell area] \
    [llength [dict get $cell ends]] $first [join [lmap slack $per_scene {::show $slack 12}] " "] \
    [::show $func 12] [::show $all 12] [join $marks ,]]
}

# SUMMARY
set total_area 0.0
foreach name $hold_names {
  set total_area [expr {$total_area + [dict get $cells $name area]}]
}
puts [format "hold cells: %d, %.1f um2" [llength $hold_names] $total_area]
puts [format "padding over the margin in every scene (%d): %d cells, %.1f um2" [llength $scenes] \
  $count(padding_all) $area(padding_all)]
puts [format "padding over the margin in the func scenes (%s): %d cells, %.1f um2" $func_scenes \
  $count(padding_func) $area(padding_func)]
puts [format "padding over the margin at fast in func: %d cells, %.1f um2" $count(padding_fast) $area(padding_fast)]
puts [format "under the margin, at or above 0 in every scene: %d cells, %.1f um2" $count(under_margin) \
  $area(under_margin)]
puts [format "violating before repair in some scene: %d cells, %.1f um2" $count(violating) $area(violating)]
puts [format "no timed hold path at any end: %d cells, %.1f um2" $count(untimed) $area(untimed)]
set masters [lmap {master n} [lsort -stride 2 $by_master] {string cat $master " " $n}]
puts "padding in every scene by master: [join $masters {, }]"
