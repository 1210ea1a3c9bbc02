read_db $::env(FCP_DB)
set block [ord::get_db_block]

# MASTERS IN USE
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# SUBCIRCUITS OF THE CELL NETLIST
# A subcircuit holds devices when one of its element lines starts with M, D,
# R, C, Q or X. The test ignores case, as SPICE does.
if {[catch {open $::env(FCP_CDL)} stream]} {
  error "cannot read the cell netlist: $stream"
}
set devices [dict create]
set subcircuit ""
foreach line [split [read $stream] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  set first [string toupper [lindex $words 0]]
  if {$first eq ".SUBCKT" && [llength $words] > 1} {
    set subcircuit [lindex $words 1]
    dict set devices $subcircuit 0
  } elseif {$first eq ".ENDS"} {
    set subcircuit ""
  } elseif {$subcircuit ne "" && [string match {[MDRCQX]*} $first]} {
    dict incr devices $subcircuit
  }
}
close $stream
if {[dict size $devices] == 0} {
  error "$::env(FCP_CDL) holds no subcircuit"
}

# CELLS WITHOUT DEVICES
# A master that the cell netlist does not hold, such as a memory or a
# partition, is kept, because its devices are in its own netlist.
set removed {}
set described 0
set unknown {}
foreach master [lsort [dict keys $counts]] {
  set count [dict get $counts $master]
  if {![dict exists $devices $master]} {
    lappend unknown "$master ($count)"
  } elseif {[dict get $devices $master] == 0} {
    incr described
    lappend removed $master
    puts "left out: $master, $count instances, no devices"
  } else {
    incr described
  }
}
if {$described == 0} {
  error "$::env(FCP_CDL) holds none of the [dict size $counts] masters of the design"
}
if {[llength $unknown] > 0} {
  puts "kept without a subcircuit in the cell netlist: [join $unknown {, }]"
}
set diodes [expr {[dict exists $counts sg13g2_antennanp] ? [dict get $counts sg13g2_antennanp] : 0}]
puts "antenna diodes kept: $diodes sg13g2_antennanp"

# NETLIST WITH SUPPLIES
if {[llength $removed] > 0} {
  write_verilog -include_pwr_gnd -remove_cells $removed $::env(FCP_LVS_NETLIST)
} else {
  write_verilog -include_pwr_gnd $::env(FCP_LVS_NETLIST)
}
