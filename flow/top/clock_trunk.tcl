# Clock trunks of the top, built ahead of the tree builder. Each clock port
# gets a root buffer and a trunk of equal stages to its taps, and the tree
# builder then works only below the taps (the nets in ::fcp_tap_nets).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell sg13g2_buf_8
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set ::fcp_tap_nets {}
set ::fcp_trunk_stages [dict create]

# Trunk stages drive at most this much wire. Beyond it the slew at the next
# stage passes 150 ps at slow on Metal3 to Metal5.
set stage_length 400.0

# A trunk buffer at x y (um) on the input net, with a new output net
proc ::fcp_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::fcp_trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# Stages equally spaced from x0 y0 to x1 y1, the last at x1 y1; returns the
# last stage's output net
proc ::fcp_trunk_chain {name input x0 y0 x1 y1 stages} {
  set net $input
  for {set index 1} {$index <= $stages} {incr index} {
    set share [expr {double($index) / $stages}]
    set net [::fcp_trunk_buffer ${name}_$index [expr {$x0 + ($x1 - $x0) * $share}] \
      [expr {$y0 + ($y1 - $y0) * $share}] $net]
  }
  return $net
}

proc ::fcp_stages {distance} {
  return [expr {max(1, int(ceil($distance / $::fcp_stage_length - 1e-6)))}]
}

proc ::fcp_move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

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

proc ::fcp_port_loads {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock trunks: no clock port $name"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::fcp_port_xy {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "clock trunks: port $name has no pin shape"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CLOCK GATES
# A gate's registers hang below the gate and its tree, so they would come
# about one tree later than the free registers of the same branch. The
# gates of a branch are therefore lifted above the branch buffer, onto its
# input net. Their trees are built by flow/top/gate_trees.tcl, not by the
# tree builder, and the balance after the tree evens out what is left.
set ::fcp_gate_nets {}
proc ::fcp_lift_gates {sinks input} {
  set lifted 0
  foreach iterm $sinks {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
    lappend ::fcp_gate_nets [[$output getNet] getName]
    incr lifted
  }
  return $lifted
}

# The trunk net above a branch takes at most 8 loads, the kit's fanout
# limit. Where its branches and lifted gates come to more, the gates are
# fed by buffers of the trunk cell, eight gates to a buffer by position,
# and the buffers likewise, until the net has room.
set ::fcp_feed_count 0
proc ::fcp_feed_gates {net} {
  set block [ord::get_db_block]
  set gates {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend gates $iterm
    } else {
      incr others
    }
  }
  set room [expr {8 - $others}]
  set loads $gates
  while {[llength $loads] > $room} {
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [::fcp_xy $iterm] 0]}]]
    set fed {}
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
      set chunk [lmap item [lrange $sorted $first [expr {$first + 7}]] {lindex $item 0}]
      lassign [::fcp_centroid $chunk] x y
      set output [::fcp_trunk_buffer clock_feed_gates_[incr ::fcp_feed_count] $x $y $net]
      ::fcp_move_loads $chunk $output
      lappend fed [[$block findInst clock_feed_gates_$::fcp_feed_count] findITerm A]
    }
    set loads $fed
  }
  return [expr {$::fcp_feed_count}]
}

# The buffer between a clock port and its trunk, just inside the core
proc ::fcp_root {name} {
  lassign [::fcp_port_xy $name] x y
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 6.0)}]
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [::fcp_port_loads $name]
  set root [::fcp_trunk_buffer clock_trunk_${name}_root $x $y $port_net]
  ::fcp_move_loads $loads $root
  return [list $root $x $y]
}
set ::fcp_trunk_master $trunk_master
set ::fcp_stage_length $stage_length

# The placer leaves clock nets out, so a gate lands beside its enable logic,
# up to a few hundred microns from its registers, and the tree under it
# then starts with a long wire. Each gate is moved to the centroid of its
# registers before the sinks are grouped, and legalized with the trunks.
set gates_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [::fcp_centroid $loads] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr gates_placed
}
puts "clock trunks: $gates_placed clock gates moved to their registers"
source $::env(FCP_LEVEL_DIR)/gate_trees.tcl
::fcp_gate_trees

# FLOORPLAN BY QUERY
# Partitions west to east, the spine below them and the band above
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcp_probe"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "clock trunks: [llength $partitions] fcp_probe instances, not 4"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set core [$block getCoreArea]
set spine_low [expr {[$core yMin] / double($dbu)}]
set spine_high [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu)}]
set spine_y [expr {($spine_low + $spine_high) / 2}]
set band_low [expr {[[[lindex $partitions 0] getBBox] yMax] / double($dbu)}]
set band_high [expr {[$core yMax] / double($dbu)}]
set band_y [expr {($band_low + $band_high) / 2}]
set fit_west [expr {[[[lindex $partitions 1] getBBox] xMax] / double($dbu)}]
set fit_east [expr {[[[lindex $partitions 2] getBBox] xMin] / double($dbu)}]

# Which group a top-level sink belongs to: the partition beside it, or the
# fit region between the second and third partition
proc ::fcp_group {iterm partitions fit_west fit_east} {
  lassign [::fcp_xy $iterm] x y
  if {$x >= $fit_west && $x <= $fit_east} {
    return fit
  }
  set best ""
  set distance 1e12
  foreach inst $partitions {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($x - $middle) < $distance} {
      set distance [expr {abs($x - $middle)}]
      set best [$inst getName]
    }
  }
  return $best
}

# CLK_CORE
# From the south centre pin along the spine to a tap midway between the two
# partitions of each side, then a branch buffer beside each partition's
# pin, so that the four partitions see equal trunks. The fit region's sinks
# hang from a centre branch of the same stage count. The top's few sinks
# beside the partitions (port flops and lockup latches in the spine, lockup
# latches in the band) hang from the side taps, a branch for the spine and
# one for the band of each partition, so that no tree spans the die.
lassign [::fcp_root clk_core] core_root root_x root_y
set partition_pins [dict create]
set groups [dict create]
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "fcp_probe"} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
    continue
  }
  set group [::fcp_group $iterm $partitions $fit_west $fit_east]
  if {$group ne "fit"} {
    lassign [::fcp_xy $iterm] x y
    append group [expr {$y > ($spine_high + $band_low) / 2 ? "_band" : "_spine"}]
  }
  dict lappend groups $group $iterm
}

set side_stages 0
set taps [dict create]
foreach side {west east} pair [list [lrange $partitions 0 1] [lrange $partitions 2 3]] {
  set pins [lmap inst $pair {dict get $partition_pins [$inst getName]}]
  lassign [::fcp_xy [lindex $pins 0]] x_a
  lassign [::fcp_xy [lindex $pins 1]] x_b
  set tap_x [expr {($x_a + $x_b) / 2}]
  set stages [::fcp_stages [expr {abs($tap_x - $root_x)}]]
  set side_stages [expr {max($side_stages, $stages)}]
  dict set taps $side [list $tap_x $stages]
}
foreach side {west east} pair [list [lrange $partitions 0 1] [lrange $partitions 2 3]] {
  lassign [dict get $taps $side] tap_x
  set tap [::fcp_trunk_chain clock_trunk_core_$side $core_root $root_x $spine_y $tap_x $spine_y $side_stages]
  foreach inst $pair {
    set pin [dict get $partition_pins [$inst getName]]
    lassign [::fcp_xy $pin] x
    set branch [::fcp_trunk_buffer clock_branch_core_[$inst getName] $x [expr {$spine_high - 4.0}] $tap]
    ::fcp_move_loads [list $pin] $branch
  }

  # The side's own sinks share one branch from the tap, so that the delay
  # that balances them to the partitions' flops is shared too
  set side_branch [::fcp_trunk_buffer clock_branch_core_side_$side $tap_x $spine_y $tap]
  foreach inst $pair {
    foreach part {spine band} {
      set group [$inst getName]_$part
      if {[dict exists $groups $group]} {
        set sinks [dict get $groups $group]
        lassign [::fcp_centroid $sinks] sink_x sink_y
        set top_branch [::fcp_trunk_buffer clock_branch_core_top_$group $sink_x $sink_y $side_branch]
        ::fcp_move_loads $sinks $top_branch
        lappend ::fcp_tap_nets [$top_branch getName]
        set gates [::fcp_lift_gates $sinks $side_branch]
        puts [format "clock trunks: clk_core %s branch for %d sinks, %d gates lifted above it" $group [llength $sinks] $gates]
      }
    }
  }
  ::fcp_feed_gates $side_branch
}
puts [format "clock trunks: clk_core root at %.1f, %d stages to each side tap, one branch stage" $root_x $side_stages]

# The fit region's sinks: the same count of trunk stages from the root
# towards their centroid, then a branch stage for each quarter of the
# region. One tree over the whole region came out 1.5 ns deep below its
# branch, 0.4 ns later than the partitions' own trees.
set fit_sinks [dict get $groups fit]
lassign [::fcp_centroid $fit_sinks] fit_x fit_y
set fit_tap [::fcp_trunk_chain clock_trunk_core_fit $core_root $root_x $root_y $fit_x $fit_y $side_stages]
set quarters [dict create]
foreach iterm $fit_sinks {
  lassign [::fcp_xy $iterm] x y
  dict lappend quarters [expr {$y >= $fit_y ? "north" : "south"}][expr {$x >= $fit_x ? "east" : "west"}] $iterm
}
dict for {quarter sinks} $quarters {
  lassign [::fcp_centroid $sinks] sink_x sink_y
  set branch [::fcp_trunk_buffer clock_branch_core_fit_$quarter $sink_x $sink_y $fit_tap]
  ::fcp_move_loads $sinks $branch
  set gates [::fcp_lift_gates $sinks $fit_tap]
  puts [format "clock trunks: clk_core fit %s branch at %.1f %.1f for %d sinks, %d gates lifted above it" \
    $quarter $sink_x $sink_y [llength $sinks] $gates]

  # The free registers of the quarter get a tree of the same kind as the
  # gates' groups, so that the fit region's groups come out at nearly equal
  # depth and the delay they lack can go on the fit trunk once.
  set free {}
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      lappend free $iterm
    }
  }
  if {[::fcp_tree_sinks_plain $free]} {
    set root [::fcp_tree_build clock_group_tree_fit_$quarter [::fcp_tree_points $free] \
      [::fcp_tree_levels [llength $free]]]
    $root connect $branch
    puts [format "clock trunks: clk_core fit %s tree over %d sinks, %d levels" $quarter [llength $free] \
      [::fcp_tree_levels [llength $free]]]
  } else {
    lappend ::fcp_tap_nets [$branch getName]
  }
}
::fcp_feed_gates $fit_tap
dict set ::fcp_trunk_stages clk_core [expr {$side_stages + 2}]

# CLK_LINK AND CLK_APB
# Their sinks sit in the fit region near the south pins. Each gets a root,
# the same count of trunk stages as the clk_core path to the fit region
# and a branch stage, so that their cells and stages match that path.
foreach name {clk_link clk_apb} {
  lassign [::fcp_root $name] root x y
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [::fcp_centroid $sinks] sink_x sink_y
  set tap [::fcp_trunk_chain clock_trunk_$name $root $x $y $sink_x $sink_y $side_stages]
  set branch [::fcp_trunk_buffer clock_branch_$name $sink_x $sink_y $tap]
  ::fcp_move_loads $sinks $branch
  lappend ::fcp_tap_nets [$branch getName]
  dict set ::fcp_trunk_stages $name [expr {$side_stages + 2}]
  puts [format "clock trunks: %s %d stages to %d sinks at %.1f %.1f" $name [expr {$side_stages + 2}] \
    [llength $sinks] $sink_x $sink_y]
}

# CLK_ADC
# From the north centre pin along the band. The partitions' clk_adc pins
# are near their west corners and their clk_core pins at their south
# centres, so a trunk of the clk_core trunk's shape would leave the lag of
# clk_adc behind clk_core at about -0.2 ns on two partitions and +0.2 ns on
# the other two. Each partition is tapped where the band passes its pin,
# and the nearer pins get extra stages in their branch, so that every
# partition pin sees the same count of stages as its clk_core pin plus one
# for the lag. The extra stages stand beside the pin. The ADC capture rank
# beside each partition hangs from the same tap.
lassign [::fcp_root clk_adc] adc_root adc_x adc_y
set adc_pins [dict create]
set adc_groups [dict create]
set falling_groups [dict create]
set inverters {}
foreach iterm [$adc_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "fcp_probe"} {
    dict set adc_pins [$inst getName] $iterm
  } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    # The falling-edge ranks: their flops are grouped like the rest, and
    # each group gets an inverter of its own below its tap
    lappend inverters $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict lappend falling_groups [::fcp_group $load $partitions $fit_west $fit_east] $load
      }
    }
  } else {
    dict lappend adc_groups [::fcp_group $iterm $partitions $fit_west $fit_east] $iterm
  }
}
set inverter_master [expr {[llength $inverters] ? [[lindex $inverters 0] getMaster] : "NULL"}]

# The rank of one group below its tap net: rising-edge sinks on a branch
# buffer, falling-edge sinks behind an inverter of their own
proc ::fcp_adc_rank {group tap rising falling master} {
  set block [ord::get_db_block]
  set sinks [concat $rising $falling]
  if {![llength $sinks]} {
    return
  }
  lassign [::fcp_centroid $sinks] sink_x sink_y
  set rank [::fcp_trunk_buffer clock_branch_adc_top_$group $sink_x $sink_y $tap]
  lappend ::fcp_tap_nets [$rank getName]
  ::fcp_move_loads $rising $rank
  if {[llength $falling]} {
    lassign [::fcp_centroid $falling] fall_x fall_y
    set inverter [odb::dbInst_create $block $master clock_invert_adc_$group]
    set dbu [$block getDbUnitsPerMicron]
    $inverter setLocation [expr {round($fall_x * $dbu)}] [expr {round($fall_y * $dbu)}]
    $inverter setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_invert_adc_${group}_net]
    $output setSigType CLOCK
    [$inverter findITerm A] connect $rank
    [$inverter findITerm Y] connect $output
    ::fcp_move_loads $falling $output
  }
}
proc ::fcp_group_sinks {groups name} {
  return [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}]
}

foreach side {west east} order [list [lreverse [lrange $partitions 0 1]] [lrange $partitions 2 3]] {
  set net $adc_root
  set x0 $adc_x
  set used 0
  foreach inst $order {
    set pin [dict get $adc_pins [$inst getName]]
    lassign [::fcp_xy $pin] pin_x
    set stages [::fcp_stages [expr {abs($pin_x - $x0)}]]
    set net [::fcp_trunk_chain clock_trunk_adc_[$inst getName] $net $x0 $band_y $pin_x $band_y $stages]
    set used [expr {$used + $stages}]
    set x0 $pin_x
    set branch [::fcp_trunk_buffer clock_branch_adc_[$inst getName] $pin_x $band_y $net]
    ::fcp_move_loads [list $pin] $branch
    puts [format "clock trunks: %s clk_adc pin at %.1f, %d trunk stages" [$inst getName] $pin_x $used]

    # The capture rank beside the partition, from the same tap
    ::fcp_adc_rank [$inst getName] $net [::fcp_group_sinks $adc_groups [$inst getName]] \
      [::fcp_group_sinks $falling_groups [$inst getName]] $inverter_master
  }
}

# The top's own clk_adc sinks in the fit region (start marker, reset
# synchronizer), at the same trunk depth as the partition taps
set fit_rising [::fcp_group_sinks $adc_groups fit]
set fit_falling [::fcp_group_sinks $falling_groups fit]
if {[llength $fit_rising] || [llength $fit_falling]} {
  lassign [::fcp_centroid [concat $fit_rising $fit_falling]] sink_x sink_y
  set tap [::fcp_trunk_chain clock_trunk_adc_fit $adc_root $adc_x $adc_y $sink_x $sink_y $side_stages]
  ::fcp_adc_rank fit $tap $fit_rising $fit_falling $inverter_master
}
foreach inverter $inverters {
  set output [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}

# LAG OF THE PARTITIONS' CLK_ADC PINS
# In shift and capture each partition's ring write pointer crosses from its
# clk_adc side into its clk_core synchronizer inside the partition, out of
# the top's reach, so each clk_adc pin must lag the same partition's
# clk_core pin: at least 0.10 ns at slow and 0.05 ns at fast, at most 0.30
# ns at slow, where the reverse crossing has 1.227 ns inside the partition.
# The pins' arrivals depend on the trunks alone, so the lag is set here on
# placement estimates with stages of the trunk cell beside each clk_adc
# pin, aiming at 0.15 to 0.25 ns at slow (one stage is about 0.1 ns). Routing moves it by up to 0.15 ns, and
# the routed ECO measures and corrects it again at every corner.
set lag_target 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::fcp_scene_flag [expr {"slow" in [lmap scene [sta::scenes] {$scene name}] ? {-scene slow} : {}}]
proc ::fcp_pin_late {pin_name clock} {
  with_output_to_variable text [list report_arrival {*}$::fcp_scene_flag -digits 4 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock trunks: no arrival of $clock at $pin_name"
  }
  return $late
}
# The farthest clk_adc pin is reached last. Where even it lags by more than
# the target, every clk_core branch gets another stage, which keeps the four
# clk_core pins equal.
proc ::fcp_lags {partitions} {
  set lags [dict create]
  foreach inst $partitions {
    set name [$inst getName]
    dict set lags $name [expr {[::fcp_pin_late $name/clk_adc clk_adc] - [::fcp_pin_late $name/clk_core clk_core]}]
  }
  return $lags
}
set core_extra 0
set lags [::fcp_lags $partitions]
while {[lindex [lsort -real [dict values $lags]] end] > $lag_target + 0.06 && $core_extra < 4} {
  incr core_extra
  foreach inst $partitions {
    set name [$inst getName]
    lassign [::fcp_xy [$inst findITerm clk_core]] x y
    insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins clock_branch_core_$name/A] \
      -location [list $x [expr {$spine_high - 8.0}]] -buffer_name clock_match_core_${name}_$core_extra \
      -net_name clock_match_core_${name}_net_$core_extra
  }
  estimate_parasitics -placement
  set lags [::fcp_lags $partitions]
}
puts "clock trunks: $core_extra extra stages on each clk_core branch"
dict set ::fcp_trunk_stages clk_core [expr {[dict get $::fcp_trunk_stages clk_core] + $core_extra}]

# The nearer clk_adc pins then get stages of their own up to the target
foreach inst $partitions {
  set name [$inst getName]
  set core_arrival [::fcp_pin_late $name/clk_core clk_core]
  set adc_arrival [::fcp_pin_late $name/clk_adc clk_adc]
  set start $adc_arrival
  set extra 0
  while {$adc_arrival < $core_arrival + $lag_target && $extra < 8} {
    lassign [::fcp_xy [$inst findITerm clk_adc]] x y
    insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins clock_branch_adc_$name/A] \
      -location [list $x $band_y] -buffer_name clock_match_adc_${name}_[incr extra] \
      -net_name clock_match_adc_${name}_net_$extra
    estimate_parasitics -placement
    set adc_arrival [::fcp_pin_late $name/clk_adc clk_adc]
  }
  set lag [expr {$adc_arrival - $core_arrival}]
  puts [format "clock trunks: %s clk_core pin %.3f, clk_adc pin %.3f to %.3f ns at slow with %d extra stages, lag %.3f" \
    $name $core_arrival $start $adc_arrival $extra $lag]
  if {$lag > 0.30} {
    error "clock trunks: $name clk_adc lags clk_core by [format %.3f $lag] ns, over 0.30"
  }
}

# CLOCK INVERTERS BELOW THE TAPS
# The flow clones each clock inverter next to its register before the tree
# is built. The clones are then sinks of their rank's tap net, and the tree
# builder balances them with the rank's rising-edge flops.
repair_clock_inverters
puts "clock trunks: [llength $::fcp_tap_nets] tap nets for the tree builder"

detailed_placement
