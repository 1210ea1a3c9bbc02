# ADC RESET TRUNK
# The central clk_adc reset (the synchronizer's test bypass at the south
# centre) clears the ADC capture ranks in the north band beside all four
# partitions. Placement buffered it for slew alone, as one chain of about
# 50 small repeaters that ran east along the spine, north up the channel
# beside u_probe2 and west along the whole band: 11.4 ns, which in shift
# missed the ranks' recovery at the falling edge by 1.2 ns. The chain is
# taken out, and a trunk of the clock trunks' cell runs north from the
# source through the rows between the fit SRAMs and along the band, with a
# tap at each rank. Repair then buffers the taps' own fanout.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_master [[ord::get_db] findMaster sg13g2_buf_8]

proc ::fcp_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Source: the first cell that is no buffer above a rank flop's reset pin
set sink_inst ""
foreach inst [$block getInsts] {
  if {[string match {g_group*u_rank.word_data*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set sink_inst $inst
    break
  }
}
if {$sink_inst eq ""} {
  error "reset trunk: no ADC rank flop with a reset pin"
}
set net [[$sink_inst findITerm RESET_B] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "reset trunk: [$net getName] has no driver"
  }
  if {![::fcp_is_buffer [$driver getInst]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set source_net $net
set source_inst [$driver getInst]
lassign [$source_inst getLocation] source_x source_y
set source_x [expr {double($source_x) / $dbu}]
set source_y [expr {double($source_y) / $dbu}]

# The buffers below the source and the pins that they serve
set buffers {}
set sinks {}
set pending [list $source_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::fcp_is_buffer $inst]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $buffers {
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    $iterm disconnect
  }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
puts [format "reset trunk: [$source_inst getName] at %.1f %.1f, %d buffers taken out, %d pins" \
  $source_x $source_y [llength $buffers] [llength $sinks]]

proc ::fcp_reset_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setDoNotTouch 1
  return $output
}

# Sinks by the partition they sit beside, or the fit region
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcp_probe"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set band_y [expr {([[[lindex $partitions 0] getBBox] yMax] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set fit_west [expr {[[[lindex $partitions 1] getBBox] xMax] / double($dbu)}]
set fit_east [expr {[[[lindex $partitions 2] getBBox] xMin] / double($dbu)}]
set groups [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {$x > $fit_west && $x < $fit_east && $y < $band_y - 30.0} {
    dict lappend groups fit $iterm
    continue
  }
  set best ""
  set distance 1e12
  foreach inst $partitions {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($x - $middle) < $distance} {
      set distance [expr {abs($x - $middle)}]
      set best [$inst getName]
    }
  }
  dict lappend groups $best $iterm
}

# North from the source, 40 um west of the fit SRAMs' column, where the
# wire has no SRAM to go round, in stages at most 400 um apart
set column_x 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fcp_probe"} {
    set column_x [expr {min($column_x, [[$inst getBBox] xMin] / double($dbu) - 40.0)}]
  }
}
set count [expr {int(ceil((($band_y - $source_y) + abs($source_x - $column_x)) / 400.0))}]
set stops {}
for {set step 1} {$step <= $count} {incr step} {
  lappend stops [expr {$source_y + ($band_y - $source_y) * $step / $count}]
}
set net $source_net
set index 0
foreach y $stops {
  set net [::fcp_reset_buffer reset_trunk_adc_[incr index] $column_x $y $net]
}
set hub $net
puts "reset trunk: $index stages north to the band"

# Taps along the band, one a partition, at most 400 um apart
foreach side {west east} order [list [lreverse [lrange $partitions 0 1]] [lrange $partitions 2 3]] {
  set net $hub
  set x0 $column_x
  set stages 0
  foreach inst $order {
    set name [$inst getName]
    if {![dict exists $groups $name]} {
      continue
    }
    set sum 0.0
    foreach iterm [dict get $groups $name] {
      lassign [$iterm getAvgXY] found x y
      set sum [expr {$sum + $x / double($dbu)}]
    }
    set tap_x [expr {$sum / [llength [dict get $groups $name]]}]
    set count [expr {max(1, int(ceil(abs($tap_x - $x0) / 400.0)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($tap_x - $x0) * $step / $count}]
      set net [::fcp_reset_buffer reset_trunk_adc_${side}_[incr stages] $x $band_y $net]
    }
    set tap [::fcp_reset_buffer reset_tap_adc_$name $tap_x $band_y $net]
    foreach iterm [dict get $groups $name] {
      $iterm connect $tap
    }
    set x0 $tap_x
    puts [format "reset trunk: %s tap at %.1f for %d pins" $name $tap_x [llength [dict get $groups $name]]]
  }
}
if {[dict exists $groups fit]} {
  foreach iterm [dict get $groups fit] {
    $iterm connect $source_net
  }
  puts "reset trunk: [llength [dict get $groups fit]] pins in the fit region on the source"
}

# The taps' fanout is buffered by repair, and the cells legalized
repair_design
detailed_placement
