# LIBRARIES BY CORNER
# The router needs the clocks and timing: without them the same edit left
# over a thousand shorts that no further call cleared, with them none.
set corner_libs {}
foreach corner {slow typ fast} {
  set files $::env(FCP_LIBS_[string toupper $corner])
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libs $corner $files
}

# DESIGN
# The ECO's name heads each message; new nets carry its prefix.
set ::eco $::env(FCP_ECO_NAME)
set ::eco_prefix $::env(FCP_ECO_NET_PREFIX)
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# MODES
source $::env(FCP_FLOW_DIR)/scenes.tcl
::fcp_define_scenes $corner_libs $::env(FCP_SDC) 1
source $::env(FCP_FLOW_DIR)/hooks/derate.tcl
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extract_args -for_timing

proc ::eco_worst {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1 -endpoint_path_count 1 -digits 3]
  set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} {
    error "$::eco: no $delay paths in scene $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc ::eco_report {title} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "$::eco %-7s %-15s setup %7.3f hold %7.3f" $title $name \
      [::eco_worst $name max] [::eco_worst $name min]]
  }
}
::eco_report before

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Names in the table are written as in the netlist; the database keeps the
# bus brackets escaped.
proc ::eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# GLOBAL ROUTING LAYERS
# The level's own reserves, as in its global route.
foreach {layer reserve} $::env(FCP_LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}

# EDITS
# Spare cells and their tie nets are dont_touch in the base layers; they are
# released for the edit and kept again after it.
global_route -start_incremental

set touched [dict create]
set kept {}
set moved_pins 0
set new_nets 0
set table [open $::env(FCP_ECO_TABLE)]
while {[gets $table line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set inst [::eco_find Inst [lindex $words 0]]
  if {$inst eq "NULL"} {
    error "$::eco: no instance [lindex $words 0]"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
  foreach pair [lrange $words 1 end] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
      error "$::eco: cannot read $pair on [$inst getName]"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$::eco: [$inst getName] has no pin $pin"
    }
    set net [::eco_find Net $net_name]
    if {$net eq "NULL"} {
      if {![string match ${::eco_prefix}* $net_name]} {
        error "$::eco: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      incr new_nets
    }
    foreach changed [list [$iterm getNet] $net] {
      if {$changed ne "NULL"} {
        dict set touched [$changed getName] $changed
        if {[$changed isDoNotTouch]} {
          $changed setDoNotTouch 0
          lappend kept $changed
        }
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    incr moved_pins
  }
}
close $table

foreach object $kept {
  $object setDoNotTouch 1
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$::eco: $moved_pins pins moved, $new_nets new nets, [dict size $touched] nets rerouted"

global_route -end_incremental

# Antennas are bridged in metal, never cured by a diode or a repeater, and
# each further call goes on from the wires that the last one left.
set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco}_route_drc.rpt -verbose 1 -bridge_antennas]
detailed_route {*}$route_args
set route_calls 1
while {[detailed_route_num_drvs] && $route_calls < $::env(FCP_ROUTE_CALLS)} {
  detailed_route {*}$route_args
  incr route_calls
}
puts "$::eco: [detailed_route_num_drvs] routing violations left after $route_calls calls"

# ANTENNAS
# Metal bridges only: a diode would be a new cell in the base layers.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_left [check_antennas -report_file $::env(REPORTS_DIR)/${::eco}_antennas.rpt]
puts "$::eco: $antenna_rounds rounds of antenna repair, $antenna_left nets over the router's ratio left"

# TIMING
extract_parasitics {*}$extract_args -for_timing
::eco_report after
set new_nets [get_nets -quiet ${::eco_prefix}*]
if {[llength $new_nets]} {
  report_checks -path_delay max -through $new_nets -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -through $new_nets -group_path_count 5 -format end -digits 3
}

# BASE LAYERS
# Not a cell may be added, removed, moved, flipped or changed.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    puts "$::eco: new cell $name"
    incr changes
  } elseif {[dict get $cells_before $name] ne $now} {
    puts "$::eco: cell $name changed from [dict get $cells_before $name] to $now"
    incr changes
  }
  dict unset cells_before $name
}
dict for {name was} $cells_before {
  puts "$::eco: cell $name removed"
  incr changes
}
if {$changes} {
  error "$::eco: $changes cells differ from the base layers"
}

set faults [check_wiring]
if {$faults} {
  error "$::eco: $faults wiring faults after routing"
}
write_db $::env(FCP_OUT_DB)
