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

# A partition run alone has no block below it.
set instances {}
if {$::env(FCP_BLOCK) ne ""} {
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $::env(FCP_BLOCK)" *] {get_full_name $cell}]]
  if {![llength $instances]} {
    error "no instance of $::env(FCP_BLOCK) in $::env(FCP_TOP)"
  }
}

# PARASITICS
# The top's own nets first, then each partition's under its instance path.
# An empty setting leaves a level without parasitics, which the summary
# script refuses.
set stream [open $::env(FCP_RESULT) w]
puts $stream "mode $::env(FCP_MODE)"
puts $stream "corner $::env(FCP_CORNER)"
foreach instance $instances {
  puts $stream "instance $instance"
}
if {$::env(FCP_SPEF) ne ""} {
  read_spef $::env(FCP_SPEF)
  puts $stream "parasitics top $::env(FCP_SPEF)"
}
if {$::env(FCP_BLOCK_SPEF) ne ""} {
  foreach instance $instances {
    read_spef -path $instance $::env(FCP_BLOCK_SPEF)
    puts $stream "parasitics $instance $::env(FCP_BLOCK_SPEF)"
  }
}

# A driver that drives nothing, such as an unused SRAM output or address
# bit, has no parasitics and does not count. One that is not found at all
# counts as missing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read the parasitic annotation report"
}
set unannotated 0
set unloaded 0
set listed [string range $text [string first "unannotated drivers" $text] [string first "partially" $text]]
foreach name [lrange [split $listed \n] 1 end-1] {
  set driver [get_pins -quiet [string trim $name]]
  if {![llength $driver]} {
    set driver [get_ports -quiet [string trim $name]]
  }
  if {![llength $driver]} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
puts $stream "annotation $unannotated $unloaded $partial"

# CONSTRAINTS
# The constraints are read with the tree marked as built, so that the port
# budgets follow the propagated clock arrivals.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FCP_MODE)
read_sdc $::env(FCP_SDC)
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The top's constraints reach only the top's own cells, so the crossings
# inside each partition get the exceptions of the partition's constraints
# here, by instance path. The reasons are those given there: synchronizer
# inputs sample an asynchronous source, the core reset clears the ring's
# write side through its own synchronizer, and the start address is held
# while it is read.
if {$::env(FCP_MODE) eq "func"} {
  foreach instance $instances {
    set synchronized [get_pins $instance/*sync*.stage1*/D]
    set write_reset [get_pins $instance/u_ring.u_write_reset.stage*/RESET_B]
    set start_address [get_cells $instance/u_ring.start_address*]
    if {![llength $synchronized] || ![llength $write_reset] || ![llength $start_address]} {
      error "$instance: the partition's crossing cells were not found"
    }

    set_max_delay -ignore_clock_latency 7.142 -to $synchronized
    set_false_path -hold -to $synchronized

    set_max_delay -ignore_clock_latency 7.142 -through [get_pins $instance/rst_core_n] -to $write_reset
    set_false_path -hold -through [get_pins $instance/rst_core_n] -to $write_reset

    set_max_delay -ignore_clock_latency 7.142 -from $start_address -to [get_clocks clk_core]
    set_false_path -hold -from $start_address -to [get_clocks clk_core]
  }
}

# SLACK BY CLOCK PAIR
# One line a launch and capture clock and a check, with the worst path's
# start and end; "none" where no path is timed between them.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
  foreach capture $clocks {
    foreach {check delay} {setup max hold min} {
      set worst none
      set ends {- -}
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
      puts $stream "slack $check $launch $capture $worst [join $ends { }]"
    }
  }
}

# CLOCK ARRIVALS
# Early and late arrival of the active edge at every register and SRAM
# clock pin, less the time of that edge at the port. A flop behind a clock
# inverter, and a lockup latch, count from the falling edge. The register
# lists hold every clock pin of a two-port SRAM under both of its clocks, so
# a pin that another clock reaches is passed over here. One that no clock
# reaches is written without times.
proc edge_arrival {pin clock sign offset} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set reached 0
  set times {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) (.*)$} $line -> source source_edge rest]} {
      continue
    }
    foreach {transition range} $rest {
      if {[scan $range %f:%f early late] == 2} {
        set reached 1
        if {$source eq $clock && $source_edge eq $sign} {
          set times [list [expr {$early - $offset}] [expr {$late - $offset}]]
        }
      }
    }
  }
  return [list $reached $times]
}

if {[info exists ::env(FCP_ARRIVALS)] && $::env(FCP_ARRIVALS)} {
  set latches {}
  foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latches [get_full_name $pin] 1
  }
  foreach clock $clocks {
    set waveform [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}]
    set seen {}
    foreach {edge sign offset} [list rise ^ [lindex $waveform 0] fall v [lindex $waveform 1]] {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        set instance [get_property $pin instance]
        set cell [get_property $instance ref_name]
        if {[dict exists $latches $name]} {
          set kind latch
        } elseif {[get_property $instance is_memory]} {
          set kind sram
        } else {
          set kind flop
        }
        lassign [edge_arrival $pin $clock $sign $offset] reached times
        if {[llength $times]} {
          dict set seen $name 1
          puts $stream [format "arrival %s %s %s %.5f %.5f %s %s" $clock $edge $name {*}$times $cell $kind]
        } elseif {!$reached} {
          dict set seen $name 1
          puts $stream "arrival $clock $edge $name none none $cell $kind"
        }
      }
    }
  }

  # PARTITION CLOCK PINS
  # Rising edge of each clock at the partition pin of the same name. A
  # hierarchical pin has no timing node of its own, and its reported arrival
  # can be that of the driver in the top, so the first cells inside the
  # partition on the pin's net are timed instead.
  foreach instance $instances {
    foreach clock {clk_core clk_adc} {
      set offset [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      set net [get_nets -quiet $instance/$clock]
      set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
      set early {}
      set late {}
      foreach load $loads {
        lassign [edge_arrival $load $clock ^ $offset] reached times
        if {[llength $times]} {
          lappend early [lindex $times 0]
          lappend late [lindex $times 1]
        }
      }
      if {[llength $late]} {
        puts $stream [format "pin_arrival %s %s/%s %.5f %.5f" $clock $instance $clock \
          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]]
      } else {
        puts $stream "pin_arrival $clock $instance/$clock none none"
      }
    }
  }

  # The same first cells of the partition alone, from its own clock ports.
  # Their difference between the two clocks is the wire inside the
  # partition, which the top's lag must not count again.
  if {![llength $instances] && [llength [get_ports -quiet {clk_core clk_adc}]] == 2} {
    foreach clock {clk_core clk_adc} {
      set offset [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      set early {}
      set late {}
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
        lassign [edge_arrival $load $clock ^ $offset] reached times
        if {[llength $times]} {
          lappend early [lindex $times 0]
          lappend late [lindex $times 1]
        }
      }
      if {[llength $late]} {
        puts $stream [format "pin_arrival %s port/%s %.5f %.5f" $clock $clock \
          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late]]
      } else {
        puts $stream "pin_arrival $clock port/$clock none none"
      }
    }
  }
}
puts $stream "end"
close $stream
