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

# PARASITICS
set stream [open $::env(FCP_RESULT) w]
set report [open $::env(FCP_REPORT) w]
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

# A driver without loads, such as an unused SRAM output, needs no
# parasitics and is counted apart.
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
# The tree is marked as built, so that the port budgets follow the
# propagated clock arrivals.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FCP_MODE)
read_sdc $::env(FCP_SDC)
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# The top's constraints do not reach inside the partitions, so the
# partition's own exceptions are repeated under each instance path, as in
# flat timing, with the reasons given there. Synchronizer inputs sample an
# asynchronous source, the core reset clears the ring's write side through
# its own synchronizer, and the start address is held while it is read.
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

# PATHS
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Slack, data arrival, the capture edge's time and clock latency, the clock
# arrival at the capture pin (their sum), the capture edge, start and end.
proc path_fields {path} {
  if {$path eq ""} {
    return "none none none none none none - -"
  }
  set edge [$path target_clk_edge]
  format "%.4f %.4f %.4f %.4f %.4f %s %s %s" [get_property $path slack] \
    [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path target_clk_time]] \
    [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path target_clk_arrival]] \
    [expr {[$edge transition] eq "^" ? "rise" : "fall"}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc report_path {report title path delay} {
  puts $report "==== $title"
  if {$path eq ""} {
    puts $report "no timed path\n"
    return
  }
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4 \
    -from [get_property $path startpoint] -to [get_property $path endpoint]]
  puts $report $text
}

# ADC INPUTS
# Each group's data bus and valid, to their capture ranks. A port with no
# timed path is counted, so that a lost input delay or a broken rank shows.
puts $stream "section adc"
foreach group {0 1 2 3} {
  foreach {kind pattern} [list data adc${group}_data* valid adc${group}_valid] {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "no ports $pattern"
    }
    set untimed {}
    foreach {check delay} {setup max hold min} {
      set missing 0
      foreach port $ports {
        if {![llength [find_timing_paths -from $port -path_delay $delay]]} {
          incr missing
        }
      }
      lappend untimed $missing
      set path [worst_path -from $ports -path_delay $delay]
      puts $stream "adc $group $kind $check [path_fields $path]"
      report_path $report "adc group $group $kind $check" $path $delay
    }
    puts $stream "adc_ports $group $kind [llength $ports] [join $untimed { }]"
  }
}

# SRAM INPUTS
# Hold into every SRAM's data, address, mask and enable pins, in func only.
# A pin tied to a constant has no path and is counted apart.
if {$::env(FCP_MODE) eq "func"} {
  puts $stream "section sram"
  set classes {DIN {DIN*} ADDR {ADDR*} BM {BM*} enable {MEN WEN REN}}
  set worst {}
  foreach sram [lsort [lmap cell [get_cells -hierarchical -filter "is_memory == 1" *] {get_full_name $cell}]] {
    set master [get_property [get_cells $sram] ref_name]
    foreach side {A B} {
      foreach {class names} $classes {
        set pins [get_pins -quiet [lmap name $names {string cat $sram / $side _ $name}]]
        if {![llength $pins]} {
          continue
        }
        set constant 0
        foreach pin $pins {
          if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
          }
        }
        set paths [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1]
        set ends {}
        set path {}
        foreach candidate $paths {
          dict set ends [get_full_name [get_property $candidate endpoint]] 1
          if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
          }
        }
        puts $stream "sram $sram $master ${side}_$class [llength $pins] [dict size $ends] $constant [path_fields $path]"
        set key "$master ${side}_$class"
        if {$path ne "" && (![dict exists $worst $key] || [get_property $path slack] < [get_property [dict get $worst $key] slack])} {
          dict set worst $key $path
        }
      }
    }
  }
  foreach key [lsort [dict keys $worst]] {
    report_path $report "sram [join $key { }] hold" [dict get $worst $key] min
  }
}
puts $stream "end"
close $report
close $stream
