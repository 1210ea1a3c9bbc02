# Balance of the top's clock groups below the trunks' taps, on the timing
# loaded in the session: after the tree builder on placement estimates, and
# in the routed ECO on extracted wires.
#
# The partitions keep their own layout, and their clk_core pins cannot come
# earlier than the clk_adc trunk and the pins' lag allow, so their latest
# flops set the target: the latest clk_core pin arrival plus the partition's
# own latest clock path, from its slow view. Every top group, the registers
# below each clock gate being a group of their own, is delayed until its
# latest flop comes within a stage of the target. Delay that every group
# under a shared trunk segment needs goes once on that segment (the fit
# region's trunk and the sides' branches); only what differs between groups
# goes ahead of a free group's branch buffer or below a gate, where its
# stages toggle only while the gate is open. clk_link and clk_apb take the
# same target on their own runs, and each ADC capture rank its partition's
# latest clk_adc flop. Macros' clock pins are left out of the groups.

set ::fcp_trunk_cell sg13g2_buf_8
set ::fcp_balance_count 0
set ::fcp_shared_count 0
if {![info exists ::fcp_balance_prefix]} {
  set ::fcp_balance_prefix clock_balance
}
if {![info exists ::fcp_shared_prefix]} {
  set ::fcp_shared_prefix clock_shared
}

set ::fcp_scene_flag [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? {-scene slow} : {}}]

# A group whose latest flop is within the window below the target is left
# as it is; one that is not is filled to within the aim. One stage of the
# trunk cell is about 0.1 ns at slow. The window takes up what the
# partitions' own spread of 0.27 ns leaves of the skew aim of 0.45 ns.
set ::fcp_balance_window 0.12
set ::fcp_balance_aim 0.05

# The clock tree stage aims this much below the target: on the routed top
# of the first layouts of this structure the top's groups came out 0.1 to
# 0.2 ns later against the partitions than on placement estimates.
if {![info exists ::fcp_balance_lead]} {
  set ::fcp_balance_lead 0.0
}

# The constraints' late derate on cell delay, which the partition's view
# does not carry in its clock tree path
set ::fcp_late_derate 1.05

# Placement helpers of the clock trunk script, for the routed ECO, which
# sources this script alone
if {[info commands ::fcp_centroid] eq ""} {
  proc ::fcp_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc ::fcp_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [::fcp_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

proc ::fcp_late {pin_name {needed 1}} {
  with_output_to_variable text [list report_arrival {*}$::fcp_scene_flag -digits 4 [get_pins $pin_name]]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return $late
  }
  if {[regexp {\((\S+) v\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    set fall [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
    return [expr {$late - $fall}]
  }
  if {$needed} {
    error "clock balance: no propagated arrival at $pin_name"
  }
  return ""
}

# Latest internal clock path of a partition clock pin from the slow view
proc ::fcp_internal_latest {pin} {
  set view ""
  if {[info exists ::env(FCP_VIEWS)]} {
    set view $::env(FCP_VIEWS)/fcp_probe_slow.lib
  } elseif {[info exists ::env(SLOW_LIB_FILES)]} {
    foreach file $::env(SLOW_LIB_FILES) {
      if {[string match *fcp_probe_slow.lib $file]} {
        set view $file
      }
    }
  }
  if {$view eq ""} {
    error "clock balance: no partition slow view in FCP_VIEWS or SLOW_LIB_FILES"
  }
  set stream [open $view]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock balance: no pin $pin in $view"
  }
  set at [string first "timing_type : max_clock_tree_path;" $text $start]
  if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> latest]} {
    error "clock balance: no max_clock_tree_path of $pin in $view"
  }
  return [expr {$latest * $::fcp_late_derate}]
}

# The input pin of a clock cell: buffers and inverters pass A, a clock
# gate its clock input
proc ::fcp_clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# The tap net above a sink, found by walking up its clock cells
proc ::fcp_tap_of {iterm taps} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $taps [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [::fcp_clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Whether a net lies above another on the clock's path
proc ::fcp_below {net_name upper_name} {
  set net [[ord::get_db_block] findNet $net_name]
  while {$net ne "NULL"} {
    if {[$net getName] eq $upper_name} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [::fcp_clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Latest and mean late arrival of the registers below each tap, as
# {latest mean count}
proc ::fcp_group_times {taps} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set tap [::fcp_tap_of $iterm $taps]
    if {$tap eq ""} {
      continue
    }
    set late [::fcp_late [get_full_name $pin] 0]
    if {$late ne ""} {
      dict lappend arrivals $tap $late
    }
  }
  set times [dict create]
  dict for {tap values} $arrivals {
    dict set times $tap [list [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $times
}

proc ::fcp_latest_of {taps} {
  set wanted [dict create]
  foreach tap $taps {
    dict set wanted $tap 1
  }
  set times [::fcp_group_times $wanted]
  set latest {}
  foreach tap $taps {
    if {![dict exists $times $tap]} {
      error "clock balance: no register below $tap"
    }
    lappend latest [lindex [dict get $times $tap] 0]
  }
  return [tcl::mathfunc::max {*}$latest]
}

# The output nets of the top's clock gates, each a group of its own, with
# the gate that drives it
proc ::fcp_gate_taps {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      dict set taps [[$output getNet] getName] [$inst getName]
    }
  }
  return $taps
}

proc ::fcp_taps {pattern} {
  set taps [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} {
      dict set taps [$net getName] 1
    }
  }
  return $taps
}

# Stages ahead of a pin, each new one next to the pin's cell
proc ::fcp_stages_ahead {pin_name count prefix counter} {
  upvar #0 $counter number
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    incr number
    insert_buffer -buffer_cell $::fcp_trunk_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
  }
}

# The pin that a group's own stages go ahead of: below a gate, the input of
# the one cell that the gate drives; for a free group, its branch buffer
proc ::fcp_group_pin {tap} {
  set block [ord::get_db_block]
  set gates [::fcp_gate_taps]
  if {[dict exists $gates $tap]} {
    set loads {}
    foreach iterm [[$block findNet $tap] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "clock balance: gate [dict get $gates $tap] drives [llength $loads] cells, not one"
    }
    set load [lindex $loads 0]
    return "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  regsub {_net$} $tap {} branch
  return $branch/A
}

# New stages' nets: estimated on placement in the clock tree stage, and
# left without wire in the routed ECO, whose edits are short
proc ::fcp_reestimate {} {
  if {$::fcp_parasitics ne ""} {
    estimate_parasitics {*}$::fcp_parasitics
  }
}

# Stages ahead of a pin until the latest of the given taps is within the
# window below the target. The first count is short of the gap, since a
# stage's delay depends on what it drives.
# In the routed ECO the new stages' nets have no wire yet, so a stage
# measures far less than it will be once routed, and the stages are added
# in one step at 0.1 ns each.
proc ::fcp_fill {pin_name taps target label prefix counter {window ""}} {
  if {$window eq ""} {
    set window $::fcp_balance_window
  }
  set latest [::fcp_latest_of $taps]
  set start $latest
  set stage 0.1
  set added 0
  if {$latest >= $target - $window} {
    set target $latest
  }
  if {$::fcp_parasitics eq ""} {
    set added [expr {max(0, int(round(($target - $latest - $::fcp_balance_aim / 2) / $stage)))}]
    ::fcp_stages_ahead $pin_name $added $prefix $counter
    set latest [::fcp_latest_of $taps]
    set target [expr {-1e9}]
  }
  while {$latest < $target - $::fcp_balance_aim && $added < 40} {
    set count [expr {max(1, int(floor(0.8 * ($target - $latest) / $stage)))}]
    ::fcp_stages_ahead $pin_name $count $prefix $counter
    incr added $count
    ::fcp_reestimate
    set before $latest
    set latest [::fcp_latest_of $taps]
    set stage [expr {max(0.03, ($latest - $before) / $count)}]
  }
  puts [format "clock balance %s: latest %.3f to %.3f ns against %.3f with %d stages" $label $start $latest \
    $target $added]
  return $added
}


# DELAY LINES
# Under a shared segment the groups lack different delays, from the early
# free quarters of the fit region to the gates whose registers spread over
# it. A line of stages of the trunk cell hangs from the segment's net, and
# each group's own input (a gate's clock input or a free branch buffer's
# input) joins the stage of the line that brings its latest flop nearest
# the target, so that a stage serves every group after it. A line net
# takes at most 8 loads, the kit's fanout limit. The buffers that fed the
# gates eight at a time are taken out first. The routed ECO keeps the
# lines and their stages, and only moves a group that came out late onto
# an earlier net (::fcp_line_advance).
proc ::fcp_is_line_stage {inst} {
  return [regexp {^(eco_)?clock_shared_\d+$} [$inst getName]]
}

proc ::fcp_is_line_feed {inst} {
  return [regexp {^(eco_)?clock_feed_gates_line_\d+$} [$inst getName]]
}

proc ::fcp_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::fcp_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The segment's own net: a fit branch hangs from the segment net or from a
# line net below it, which is walked up to the segment
proc ::fcp_segment_net {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  while {[::fcp_is_line_stage [[$net getFirstOutput] getInst]]
         || [::fcp_is_line_feed [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc ::fcp_attach_pin {tap gate_taps} {
  set block [ord::get_db_block]
  if {[dict exists $gate_taps $tap]} {
    return [[$block findInst [dict get $gate_taps $tap]] findITerm CLK]
  }
  regsub {_net$} $tap {} branch
  return [[$block findInst $branch] findITerm A]
}

# The line's nets from the segment down, by the stages' names
proc ::fcp_line_nets {segment} {
  set nets [list [[ord::get_db_block] findNet $segment]]
  while 1 {
    set next ""
    foreach iterm [::fcp_loads [lindex $nets end]] {
      if {[::fcp_is_line_stage [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      return $nets
    }
    lappend nets $next
  }
}

# The line with up to three trunk nets above the segment in front, so
# that a group slower than the rest can join the trunk earlier; returns
# the nets and the segment's index among them
proc ::fcp_line_all {segment} {
  set upper {}
  set net [[ord::get_db_block] findNet $segment]
  while {[llength $upper] < 3} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_trunk_core_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [linsert $upper 0 $net]
  }
  return [list [concat $upper [::fcp_line_nets $segment]] [llength $upper]]
}

proc ::fcp_room {net} {
  return [expr {[llength [::fcp_loads $net]] < 8}]
}

# Each line net drives the next stage and tap buffers of the trunk cell,
# and the groups hang from the tap buffers, eight at most to each. The
# stages then see nearly the same load all along the line, where groups
# spread over the fit region on the line nets made each stage slower than
# the one before.
proc ::fcp_line_index {pin nets} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![::fcp_is_line_feed [$driver getInst]]} {
    return -1
  }
  return [lsearch -exact $nets [[[$driver getInst] findITerm A] getNet]]
}

set ::fcp_line_feeds 0
proc ::fcp_attach {pin nets wanted} {
  set block [ord::get_db_block]
  set last [expr {[llength $nets] - 1}]
  set wanted [expr {min(max($wanted, 0), $last)}]
  set order {}
  for {set index 0} {$index <= $last} {incr index} {
    lappend order [list [expr {abs($index - $wanted)}] $index]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set index [lindex $entry 1]
    set net [lindex $nets $index]
    foreach iterm [::fcp_loads $net] {
      set inst [$iterm getInst]
      if {[string match clock_feed_gates_line_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {[$pin getNet] eq $output} {
          return $index
        }
        if {[::fcp_room $output]} {
          $pin disconnect
          $pin connect $output
          return $index
        }
      }
    }
    if {$::fcp_parasitics ne "" && [::fcp_room $net]} {
      set name clock_feed_gates_line_[incr ::fcp_line_feeds]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_feed_gates_line_[incr ::fcp_line_feeds]
      }
      set driver [[$net getFirstOutput] getInst]
      set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::fcp_trunk_cell] $name]
      $feed setLocation {*}[$driver getLocation]
      $feed setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$feed findITerm A] connect $net
      [$feed findITerm X] connect $output
      $pin disconnect
      $pin connect $output
      return $index
    }
  }
  if {$::fcp_parasitics eq ""} {
    return [::fcp_line_index $pin $nets]
  }
  error "clock balance: no room on the line for [::fcp_iterm_name $pin]"
}

# Line stages past the last one that drives a tap are taken off. The tap
# buffers stay beside the line, so that every line net is short and the
# stages see nearly the same load.
proc ::fcp_tidy_line {segment} {
  set nets [::fcp_line_nets $segment]
  while {[llength $nets] > 1} {
    set net [lindex $nets end]
    if {[llength [::fcp_loads $net]]} {
      break
    }
    set stage [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    set nets [lrange $nets 0 end-1]
  }
}

# Removes feed buffers that drive nothing any more, and their nets
proc ::fcp_drop_idle_feeds {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(eco_)?clock_feed_gates_} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || ![llength [::fcp_loads $output]]} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        incr count
      }
    }
  }
  return $count
}

# Arrival at the output of a net's driver
proc ::fcp_net_late {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock balance: line net [$net getName] has no driver"
  }
  return [::fcp_late [::fcp_iterm_name $driver]]
}

proc ::fcp_delay_line {segment taps gate_taps target label} {
  set block [ord::get_db_block]
  if {![llength $taps]} {
    return
  }

  # Each group's delay from its own input to its latest flop
  set wanted [dict create]
  foreach tap $taps {
    dict set wanted $tap 1
  }
  set times [::fcp_group_times $wanted]
  set own [dict create]
  foreach tap $taps {
    set pin [::fcp_attach_pin $tap $gate_taps]
    dict set own $tap [expr {[lindex [dict get $times $tap] 0] - [::fcp_late [::fcp_iterm_name $pin]]}]
  }
  set nets [::fcp_line_nets $segment]
  set built [expr {[llength $nets] == 1}]
  set base [::fcp_net_late [lindex $nets 0]]

  # The line, in the clock tree stage: as many stages as the earliest
  # group lacks, at about 0.1 ns each, with the groups moved onto it
  if {$built} {
    set need 0
    dict for {tap delay} $own {
      set need [expr {max($need, $target - $base - $delay)}]
    }
    set stages [expr {max(0, int(round($need / 0.1)))}]
    set driver [[[$block findNet $segment] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set net [$block findNet $segment]
    for {set index 1} {$index <= $stages} {incr index} {
      set name ${::fcp_shared_prefix}_[incr ::fcp_shared_count]
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::fcp_trunk_cell] $name]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$stage findITerm A] connect $net
      [$stage findITerm X] connect $output
      set net $output
    }
    lassign [::fcp_line_all $segment] nets offset
    foreach tap $taps {
      set pin [::fcp_attach_pin $tap $gate_taps]
      set index [expr {$offset + int(round(($target - $base - [dict get $own $tap]) / 0.1))}]
      $pin disconnect
      dict set first $tap [expr {min(max($index, 0), [llength $nets] - 1)}]
    }
    foreach entry [lsort -integer -index 1 [lmap tap $taps {list $tap [dict get $first $tap]}]] {
      lassign $entry tap index
      ::fcp_attach [::fcp_attach_pin $tap $gate_taps] $nets $index
    }
    set dropped [::fcp_drop_idle_feeds]
    ::fcp_tidy_line $segment
    lassign [::fcp_line_all $segment] nets offset
    ::fcp_reestimate
    puts [format "clock balance %s line: %d stages, %d groups, %d feed buffers taken out" $label \
      [expr {[llength $nets] - 1}] [llength $taps] $dropped]
  }

  # Each group moves along the line by what its latest flop misses
  foreach round {1 2 3} {
    lassign [::fcp_line_all $segment] nets offset
    set arrivals [lmap net $nets {::fcp_net_late $net}]
    set times [::fcp_group_times $wanted]
    set moved 0
    foreach tap $taps {
      set pin [::fcp_attach_pin $tap $gate_taps]
      set index [::fcp_line_index $pin $nets]
      if {$index < 0} {
        continue
      }
      set latest [lindex [dict get $times $tap] 0]
      set best $index
      set best_error [expr {abs($target - $latest)}]
      for {set other 0} {$other < [llength $nets]} {incr other} {
        set estimate [expr {$latest + [lindex $arrivals $other] - [lindex $arrivals $index]}]
        if {$estimate <= $target + 0.03 && abs($target - $estimate) < $best_error - 0.03} {
          set best $other
          set best_error [expr {abs($target - $estimate)}]
        }
      }
      if {$best != $index} {
        if {[::fcp_attach $pin $nets $best] != $index} {
          incr moved
        }
      }
    }
    ::fcp_drop_idle_feeds
    ::fcp_tidy_line $segment
    ::fcp_reestimate
    if {!$moved} {
      break
    }
  }
  set times [::fcp_group_times $wanted]
  lassign [::fcp_line_all $segment] nets offset
  foreach tap $taps {
    puts [format "clock balance %s line: %-50s stage %2d latest %.3f" $label $tap \
      [::fcp_line_index [::fcp_attach_pin $tap $gate_taps] $nets] [lindex [dict get $times $tap] 0]]
  }
  set latests [lmap tap $taps {lindex [dict get $times $tap] 0}]
  puts [format "clock balance %s line: %d groups latest %.3f to %.3f ns against %.3f" $label [llength $taps] \
    [tcl::mathfunc::min {*}$latests] [tcl::mathfunc::max {*}$latests] $target]
}

# In the routed ECO a group whose latest flop came out later than the
# window above the target joins an earlier net of its line. Its own tap
# wire stays as routed: a new tap buffer of the trunk cell, named as an ECO
# cell, takes the old one's place and hangs from the earlier net, which
# lies beside it. Only the short line nets are routed again. Arrivals along
# the line are read from the line's own nets.
set ::fcp_eco_feeds 0
proc ::fcp_line_advance {segment taps gate_taps target label} {
  set block [ord::get_db_block]
  if {![llength $taps]} {
    return 0
  }
  set wanted [dict create]
  foreach tap $taps {
    dict set wanted $tap 1
  }
  set times [::fcp_group_times $wanted]
  lassign [::fcp_line_all $segment] nets offset
  set arrivals [lmap net $nets {::fcp_net_late $net}]
  set moved 0
  foreach tap $taps {
    if {![dict exists $times $tap]} {
      continue
    }
    set latest [lindex [dict get $times $tap] 0]
    if {$latest <= $target + $::fcp_balance_window} {
      continue
    }
    set pin [::fcp_attach_pin $tap $gate_taps]
    set index [::fcp_line_index $pin $nets]
    if {$index <= 0} {
      continue
    }
    # the earliest net that keeps the group within the aim below the target
    set best $index
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set estimate [expr {$latest + [lindex $arrivals $other] - [lindex $arrivals $index]}]
      if {$estimate < $target - $::fcp_balance_aim} {
        break
      }
      set best $other
    }
    while {$best < $index && ![::fcp_room [lindex $nets $best]]} {
      incr best
    }
    if {$best == $index} {
      puts [format "clock balance %s advance: %s latest %.3f, no earlier net with room" $label $tap $latest]
      continue
    }
    set old [[$pin getNet] getFirstOutput]
    set name eco_clock_feed_gates_line_[incr ::fcp_eco_feeds]
    while {[$block findInst $name] ne "NULL"} {
      set name eco_clock_feed_gates_line_[incr ::fcp_eco_feeds]
    }
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::fcp_trunk_cell] $name]
    $feed setLocation {*}[[$old getInst] getLocation]
    $feed setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$feed findITerm A] connect [lindex $nets $best]
    [$feed findITerm X] connect $output
    $pin disconnect
    $pin connect $output
    incr moved
    puts [format "clock balance %s advance: %s latest %.3f, line net %d to %d, about %.3f" $label $tap $latest \
      $index $best [expr {$latest + [lindex $arrivals $best] - [lindex $arrivals $index]}]]
  }
  ::fcp_drop_idle_feeds
  return $moved
}

# In the routed ECO the first level below a wide gate's tree root can come
# out far apart: on layout o the vector group's eight subtrees spread over
# 0.31 ns, and its early half set the skew across the five instances. Each
# subtree whose latest flop is more than the window below the group's
# latest gets stages ahead of its buffer, which leaves the group's latest,
# and so its balance, as it was.
proc ::fcp_subtree_balance {label gate_taps} {
  set block [ord::get_db_block]
  set subtaps [dict create]
  set groups [dict create]
  dict for {tap gate} $gate_taps {
    set net [$block findNet $tap]
    for {set step 0} {$step < 10} {incr step} {
      set loads [::fcp_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set output [[[lindex $loads 0] getInst] findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
    set subtrees {}
    foreach iterm [::fcp_loads $net] {
      set output [[$iterm getInst] findITerm X]
      if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set subtaps [[$output getNet] getName] [[$iterm getInst] getName]
        lappend subtrees [[$output getNet] getName]
      }
    }
    if {[llength $subtrees] > 1} {
      dict set groups $gate $subtrees
    }
  }
  set times [::fcp_group_times $subtaps]
  set added 0
  dict for {gate subtrees} $groups {
    set latest {}
    foreach subtree $subtrees {
      if {[dict exists $times $subtree]} {
        lappend latest [lindex [dict get $times $subtree] 0]
      }
    }
    if {![llength $latest]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$latest]
    foreach subtree $subtrees {
      if {![dict exists $times $subtree]
          || [lindex [dict get $times $subtree] 0] >= $latest - $::fcp_balance_window} {
        continue
      }
      incr added [::fcp_fill [dict get $subtaps $subtree]/A [list $subtree] $latest "$label subtree $subtree" \
        $::fcp_balance_prefix ::fcp_balance_count]
    }
  }
  puts "clock balance $label: $added stages ahead of early subtrees below the gates"
}

proc ::fcp_target {partitions internal} {
  return [tcl::mathfunc::max {*}[lmap name $partitions {expr {[::fcp_late $name/clk_core] + $internal}}]]
}

proc ::fcp_balance_clocks {label} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcp_probe"} {
      lappend partitions [$inst getName]
    }
  }
  set core_internal [::fcp_internal_latest clk_core]
  set adc_internal [::fcp_internal_latest clk_adc]
  set start_stages [expr {$::fcp_balance_count + $::fcp_shared_count}]

  # TARGET
  # Where a free top group is already later than the partitions' latest
  # flop by more than the skew aim leaves room for, each partition's
  # clk_core and clk_adc branches take the same stages, which keeps the lag
  # between its pins.
  set target [::fcp_target $partitions $core_internal]
  set free_taps [::fcp_taps clock_branch_core_*]
  set gate_taps [::fcp_gate_taps]
  set core_taps [dict merge $free_taps $gate_taps]
  set times [::fcp_group_times $core_taps]
  set latest_free 0
  foreach tap [dict keys $free_taps] {
    if {[dict exists $times $tap]} {
      set latest_free [expr {max($latest_free, [lindex [dict get $times $tap] 0])}]
    }
  }
  set extra 0
  if {$latest_free > $target + 0.15} {
    set extra [expr {int(round(($latest_free - $target) / 0.1))}]
    foreach name $partitions {
      ::fcp_stages_ahead clock_branch_core_$name/A $extra $::fcp_balance_prefix ::fcp_balance_count
      ::fcp_stages_ahead clock_branch_adc_$name/A $extra $::fcp_balance_prefix ::fcp_balance_count
    }
    ::fcp_reestimate
    set target [::fcp_target $partitions $core_internal]
  }
  puts [format "clock balance %s: target %.3f ns at slow, the partitions' latest clk_core flop, %d extra stages; latest free top group %.3f" \
    $label $target $extra $latest_free]
  dict for {tap time} $times {
    set name [expr {[dict exists $gate_taps $tap] ? "gate [dict get $gate_taps $tap]" : $tap}]
    puts [format "clock balance %s: group %-60s %4d flops latest %.3f mean %.3f" $label $name \
      [lindex $time 2] [lindex $time 0] [lindex $time 1]]
  }
  set target [expr {$target - $::fcp_balance_lead}]

  # Gated groups later than the target have their gate lifted along the
  # trunk, across buffers only, so that the clock keeps its sense, and onto
  # nets with room under the fanout limit. Only in the clock tree stage: in
  # the routed ECO a gate lifted onto a routed trunk net has no wire yet,
  # and the ECO's own timing of the 20 gates so lifted on layout m read
  # them 0.1 to 0.7 ns later, not earlier.
  set lifted 0
  dict for {tap gate} $gate_taps {
    if {![dict exists $times $tap] || $::fcp_parasitics eq ""} {
      continue
    }
    set latest [lindex [dict get $times $tap] 0]
    set unlifted $latest
    set steps 0
    while {$latest > $target + 0.05 && $steps < 6} {
      set pin [[$block findInst $gate] findITerm CLK]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm X] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      set loads 0
      foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        break
      }
      $pin disconnect
      $pin connect $upper
      incr steps
      ::fcp_reestimate
      set latest [::fcp_latest_of [list $tap]]
    }
    if {$steps} {
      incr lifted
      puts [format "clock balance %s: gate %s lifted %d buffers, its latest register from %.3f to %.3f ns" \
        $label $gate $steps $unlifted $latest]
    }
  }
  puts "clock balance $label: $lifted gates lifted along the trunk"

  # SHARED SEGMENTS
  # The fit region's trunk ends in the net that feeds its quarter branches
  # and its gates, and each side's branch feeds the top's groups beside its
  # two partitions. Each gets a delay line (see ::fcp_delay_line).
  foreach quarter {southwest southeast northwest northeast} {
    set fit_branch [$block findInst clock_branch_core_fit_$quarter]
    if {$fit_branch ne "NULL"} {
      break
    }
  }
  if {$fit_branch eq "NULL"} {
    error "clock balance: no branch of the fit region"
  }
  set segments [list fit [::fcp_segment_net [[[$fit_branch findITerm A] getNet] getName]]]
  foreach side {west east} {
    set buffer [$block findInst clock_branch_core_side_$side]
    if {$buffer ne "NULL"} {
      lappend segments $side [[[$buffer findITerm X] getNet] getName]
    }
  }
  foreach {segment net} $segments {
    set below {}
    foreach tap [dict keys $core_taps] {
      if {[dict exists $times $tap] && [::fcp_below $tap $net]} {
        lappend below $tap
      }
    }
    if {$::fcp_parasitics ne ""} {
      ::fcp_delay_line $net $below $gate_taps $target "$label clk_core $segment"
    } else {
      ::fcp_line_advance $net $below $gate_taps $target "$label clk_core $segment"
    }
  }

  # GROUPS
  if {$::fcp_parasitics eq ""} {
    ::fcp_subtree_balance $label $gate_taps
  }
  ::fcp_reestimate
  foreach tap [dict keys $core_taps] {
    if {![dict exists $times $tap]} {
      continue
    }
    ::fcp_fill [::fcp_group_pin $tap] [list $tap] $target "$label clk_core $tap" \
      $::fcp_balance_prefix ::fcp_balance_count
  }

  # clk_link and clk_apb on their own runs, held closer to the target,
  # since the clk_core to clk_link match is taken on the latest flops
  foreach name {clk_link clk_apb} {
    ::fcp_fill clock_branch_$name/A [list clock_branch_${name}_net] $target "$label $name" \
      $::fcp_balance_prefix ::fcp_balance_count $::fcp_balance_aim
  }

  # Each ADC capture rank to its partition's latest clk_adc flop, and the
  # top's own clk_adc sinks to the latest of the partitions
  set adc_targets {}
  foreach name $partitions {
    set adc_target [expr {[::fcp_late $name/clk_adc] + $adc_internal}]
    lappend adc_targets $adc_target
    if {[$block findNet clock_branch_adc_top_${name}_net] ne "NULL"} {
      ::fcp_fill clock_branch_adc_top_$name/A [list clock_branch_adc_top_${name}_net] $adc_target \
        "$label clk_adc $name rank" $::fcp_balance_prefix ::fcp_balance_count
    }
  }
  if {[$block findNet clock_branch_adc_top_fit_net] ne "NULL"} {
    ::fcp_fill clock_branch_adc_top_fit/A [list clock_branch_adc_top_fit_net] \
      [tcl::mathfunc::max {*}$adc_targets] "$label clk_adc fit" $::fcp_balance_prefix ::fcp_balance_count
  }
  puts "clock balance $label: [expr {$::fcp_balance_count + $::fcp_shared_count - $start_stages}] stages"
}
