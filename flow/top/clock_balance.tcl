# Balance of the top's clock groups below the trunks' taps, on the timing
# loaded in the session: after the tree builder on placement estimates, and
# in the routed ECO on extracted wires. Each group is delayed by stages of
# the trunk cell ahead of its branch buffer, never at a clock's root.
#
# The partitions' flops stand at their clk_core pins' arrival plus the
# partition's internal insertion, which its slow timing view gives as the
# mean of its minimum and maximum clock tree path. Where a top group is
# later than that, each partition's clk_core and clk_adc branches take the
# same extra stages, which keeps the lag between its pins. Every top group
# of clk_core, the registers below each clock gate being a group of their
# own, is then delayed to the latest of them, clk_link and clk_apb to
# the top's clk_core flops, and each ADC capture rank to its partition's
# clk_adc flops. Macros' clock pins are left out of the group means.

set ::fcp_trunk_cell sg13g2_buf_8
set ::fcp_balance_count 0
if {![info exists ::fcp_balance_prefix]} {
  set ::fcp_balance_prefix clock_balance
}
set ::fcp_scene_flag [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? {-scene slow} : {}}]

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

# Internal insertion of a partition clock pin from the slow view
proc ::fcp_internal_insertion {pin} {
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
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> first]} {
      error "clock balance: no $kind of $pin in $view"
    }
    lappend times $first
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# The tap net above a sink, found by walking up its buffers and inverters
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
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      # a clock gate passes its clock input
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival of the registers below each tap
proc ::fcp_group_means {taps} {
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
  set means [dict create]
  dict for {tap times} $arrivals {
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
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

# Stages ahead of a group's branch buffer, the tap's name less _net, or
# ahead of the clock input of the gate that drives a gated group
proc ::fcp_delay_group {tap count} {
  set gates [::fcp_gate_taps]
  if {[dict exists $gates $tap]} {
    set gate [dict get $gates $tap]
    lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set number [incr ::fcp_balance_count]
      insert_buffer -buffer_cell $::fcp_trunk_cell -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${::fcp_balance_prefix}_$number -net_name ${::fcp_balance_prefix}_net_$number
    }
    return
  }
  regsub {_net$} $tap {} branch
  lassign [[[ord::get_db_block] findInst $branch] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::fcp_balance_count]
    insert_buffer -buffer_cell $::fcp_trunk_cell -load_pins [get_pins $branch/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${::fcp_balance_prefix}_$number -net_name ${::fcp_balance_prefix}_net_$number
  }
}

proc ::fcp_balance {taps target label} {
  set means [::fcp_group_means $taps]
  dict for {tap mean} $means {
    set stage 0.1
    set added 0
    set start $mean
    while {$mean < $target - $stage / 2 && $added < 24} {
      # a stage's delay depends on what it drives, so the first count falls short
      set count [expr {max(1, int(floor(0.7 * ($target - $mean) / $stage)))}]
      ::fcp_delay_group $tap $count
      incr added $count
      ::fcp_reestimate
      set before $mean
      set mean [dict get [::fcp_group_means [dict create $tap 1]] $tap]
      set stage [expr {max(0.03, ($mean - $before) / $count)}]
    }
    puts [format "clock balance %s %s from %.3f to %.3f ns against %.3f with %d stages" \
      $label $tap $start $mean $target $added]
  }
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


# Stages ahead of the named buffers' inputs, one at a time
proc ::fcp_delay_inputs {buffers count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    foreach buffer $buffers {
      lassign [[[ord::get_db_block] findInst $buffer] getLocation] x y
      set number [incr ::fcp_balance_count]
      insert_buffer -buffer_cell $::fcp_trunk_cell -load_pins [get_pins $buffer/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${::fcp_balance_prefix}_$number -net_name ${::fcp_balance_prefix}_net_$number
    }
  }
}

# New stages' nets: estimated on placement in the clock tree stage, and
# left without wire in the routed ECO, whose edits are short
proc ::fcp_reestimate {} {
  if {$::fcp_parasitics ne ""} {
    estimate_parasitics {*}$::fcp_parasitics
  }
}

proc ::fcp_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc ::fcp_balance_clocks {label} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcp_probe"} {
      lappend partitions [$inst getName]
    }
  }
  set core_internal [::fcp_internal_insertion clk_core]
  set adc_internal [::fcp_internal_insertion clk_adc]
  set start $::fcp_balance_count

  # Partitions against the latest free top group. A group of gated
  # registers later than that has its gate lifted along the trunk instead,
  # across buffers only, so that the clock keeps its sense, and onto nets
  # with room under the fanout limit.
  set flops [expr {[::fcp_mean [lmap name $partitions {::fcp_late $name/clk_core}]] + $core_internal}]
  set free_taps [::fcp_taps clock_branch_core_*]
  set gate_taps [::fcp_gate_taps]
  set core_taps [dict merge $free_taps $gate_taps]
  set free_means [::fcp_group_means $free_taps]
  set latest [lindex [lsort -real [dict values $free_means]] end]
  set extra 0
  if {$latest > $flops + 0.05} {
    set extra [expr {int(round(($latest - $flops) / 0.1))}]
    ::fcp_delay_inputs [concat [lmap name $partitions {string cat clock_branch_core_$name}] \
      [lmap name $partitions {string cat clock_branch_adc_$name}]] $extra
    ::fcp_reestimate
    set flops [expr {[::fcp_mean [lmap name $partitions {::fcp_late $name/clk_core}]] + $core_internal}]
  }
  set target [expr {max($flops, $latest)}]
  puts [format "clock balance %s: partitions' clk_core flops at %.3f ns at slow with %d extra stages, latest free top group %.3f" \
    $label $flops $extra $latest]

  set lifted 0
  dict for {tap gate} $gate_taps {
    set mean [dict get [::fcp_group_means [dict create $tap 1]] $tap]
    set unlifted $mean
    set steps 0
    while {$mean > $target + 0.05 && $steps < 6} {
      set pin [[$block findInst $gate] findITerm CLK]
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm X] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      # the kit's fanout limit of 8 holds on the trunk too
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
      set mean [dict get [::fcp_group_means [dict create $tap 1]] $tap]
    }
    if {$steps} {
      incr lifted
      puts [format "clock balance %s: gate %s lifted %d buffers, its registers from %.3f to %.3f ns" \
        $label $gate $steps $unlifted $mean]
    }
  }
  set top_means [::fcp_group_means $core_taps]
  puts "clock balance $label: $lifted gates lifted along the trunk"

  # The sides' shared branches first, by what their latest group lacks,
  # the gates lifted onto the side branch included
  foreach side {west east} pattern {{u_probe0_* u_probe1_*} {u_probe2_* u_probe3_*}} {
    set side_latest ""
    dict for {tap mean} $top_means {
      set on_side 0
      foreach group $pattern {
        if {[string match clock_branch_core_top_$group $tap]} {
          set on_side 1
        }
      }
      if {[dict exists $gate_taps $tap]} {
        set clock [[[$block findInst [dict get $gate_taps $tap]] findITerm CLK] getNet]
        set on_side [expr {[$clock getName] eq "clock_branch_core_side_${side}_net"}]
      }
      if {$on_side && ($side_latest eq "" || $mean > $side_latest)} {
        set side_latest $mean
      }
    }
    set side_buffer clock_branch_core_side_$side
    if {$side_latest ne "" && [$block findInst $side_buffer] ne "NULL" && $side_latest < $target - 0.15} {
      set count [expr {int(floor(($target - $side_latest) / 0.1))}]
      ::fcp_delay_inputs [list $side_buffer] $count
      puts [format "clock balance %s: clk_core %s side branch, latest group %.3f ns, %d stages" $label $side $side_latest $count]
    }
  }
  ::fcp_reestimate
  ::fcp_balance $core_taps $target "$label clk_core"

  # clk_link and clk_apb to the top's clk_core flops
  set top_core [::fcp_mean [dict values [::fcp_group_means [::fcp_taps clock_branch_core_fit_*]]]]
  ::fcp_balance [::fcp_taps clock_branch_clk_link_net] $top_core "$label clk_link"
  ::fcp_balance [::fcp_taps clock_branch_clk_apb_net] $top_core "$label clk_apb"

  # Each ADC capture rank to its partition's clk_adc flops, and the top's
  # own clk_adc sinks to the mean of the partitions
  set adc_times {}
  foreach name $partitions {
    set adc_target [expr {[::fcp_late $name/clk_adc] + $adc_internal}]
    lappend adc_times $adc_target
    ::fcp_balance [::fcp_taps clock_branch_adc_top_${name}_net] $adc_target "$label clk_adc"
  }
  ::fcp_balance [::fcp_taps clock_branch_adc_top_fit_net] [::fcp_mean $adc_times] "$label clk_adc"
  puts "clock balance $label: [expr {$::fcp_balance_count - $start}] stages"
}
