# DESIGN
# The top's netlist comes first, so that the partition's module replaces
# any empty one of the same name in it.
foreach lib $::env(FCP_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FCP_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FCP_TOP)

set instances [lsort [lmap cell [get_cells -filter "ref_name == $::env(FCP_BLOCK)" *] {get_full_name $cell}]]
if {![llength $instances]} {
  error "no instance of $::env(FCP_BLOCK) in $::env(FCP_TOP)"
}
puts "scan sdf: [llength $instances] instances of $::env(FCP_BLOCK): $instances"

# PARASITICS
read_spef $::env(FCP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FCP_BLOCK_SPEF)
}

# A driver without parasitics would get a wire of no delay. Only those
# that drive nothing, such as unused SRAM outputs, may lack them.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read the parasitic annotation report"
}
set section [string range $text [string first "unannotated drivers" $text] [string first "partially" $text]]
set unloaded 0
set missing {}
foreach name [lrange [split $section \n] 1 end-1] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
  # A spare cell's output has no net at all.
  if {[llength $driver] && (![llength $net]
      || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "scan sdf: $listed drivers without parasitics, $unloaded of them unloaded, $partial partly annotated"
if {[llength $missing] || $partial} {
  error "[llength $missing] loaded drivers without parasitics, such as [lindex $missing 0], and $partial partly annotated"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(FCP_SDC)
set_propagated_clock [all_clocks]

# DELAYS
# Arcs that timing leaves out, those from the reset pins and from pins that
# the shift mode holds constant, are written as 0. None of those pins
# switches while the chains shift.
write_sdf -divider / -digits 4 $::env(FCP_SDF)

# CLOCK EDGES
set stream [open $::env(FCP_EDGES) w]
set counts {}
foreach edge {rise fall} {
  set cells [all_registers -edge_triggered -${edge}_clock [all_clocks] -cells]
  foreach cell $cells {
    puts $stream "$edge [get_full_name $cell]"
  }
  lappend counts "[llength $cells] $edge"
}
close $stream
puts "scan sdf: edge-triggered registers [join $counts {, }]"
