# SCAN CHAINS
# The clk_adc flops form one stretch between two lockup latches, each
# clocked by the clock that launches into it, so that a change of clock
# holds the data for half a cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column_width [expr {50 * $dbu}]

proc ::scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $name"
  }
  return $master
}

proc ::scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc ::scan_first_stage {inst} {
  return [regexp {\.stage1\$} [$inst getName]]
}

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

# A snake over columns: up in even columns, down in odd ones.
proc ::scan_snake {insts column_width} {
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend entries [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}

# A synchronizer's first stage must not end a stretch, where it would drive
# a port or a latch. Neither is a scan mux, so the stage would get a second
# load in functional mode.
proc ::scan_keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [::scan_first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index == 0 && [::scan_first_stage [lindex $order 0]]} {
    error "scan stitch: a stretch holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
  }
  return $order
}

# FLOPS BY CLOCK
set core_net [::scan_port_net $block clk_core]
set adc_net [::scan_port_net $block clk_adc]
set core_flops {}
set adc_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $core_net} {
    lappend core_flops $inst
  } elseif {$clock eq $adc_net} {
    lappend adc_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked by [$clock getName], not by a clock port"
  }
}

# ORDER
set core_order [::scan_snake $core_flops $column_width]
set adc_order [::scan_keep_first_stage_inside [::scan_snake $adc_flops $column_width]]
set count [llength $core_order]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend chain_orders [::scan_keep_first_stage_inside [lrange $core_order $first $last]]
}

# The clk_adc stretch goes in behind the nearest clk_core flop that has a
# clk_core flop behind it and is no first stage.
lassign [[lindex $adc_order 0] getLocation] adc_x adc_y
set best ""
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set inst [lindex $order $index]
    if {[::scan_first_stage $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $adc_x) + abs($y - $adc_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $index]
    }
  }
}
lassign $best distance adc_chain adc_after

# LOCKUP LATCHES
# sg13g2_dllrq_1 is open while its GATE_N is low, so it passes the
# launching flop's data at the falling edge and holds it through the next
# rising edge. Its reset is tied off.
set latch_master [::scan_master sg13g2_dllrq_1]
set tie_master [::scan_master sg13g2_tiehi]
proc ::scan_lockup {block name clock near latch_master tie_master} {
  lassign [$near getLocation] x y
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm GATE_N] connect $clock
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  return $latch
}
set core_lockup [::scan_lockup $block scan_lockup_core $core_net [lindex $chain_orders $adc_chain $adc_after] \
  $latch_master $tie_master]
set adc_lockup [::scan_lockup $block scan_lockup_adc $adc_net [lindex $adc_order end] \
  $latch_master $tie_master]
set stretch [list $core_lockup {*}$adc_order $adc_lockup]
lset chain_orders $adc_chain [linsert [lindex $chain_orders $adc_chain] [expr {$adc_after + 1}] {*}$stretch]

# STITCH
# Each scan input and output gets a buffer of its own beside the chain's
# end, because the ports switch during shift.
set buffer_master [::scan_master sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/fcp_scan_chains.rpt w]
puts $report "chains $chains, clk_core flops $count, clk_adc flops [llength $adc_order], lockup latches 2"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  lassign [[lindex $order 0] getLocation] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [::scan_port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $previous

  foreach inst $order {
    set pin [expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? "SCD" : "D"}]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $previous
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [::scan_net $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q_net
    }
    set previous $q_net
  }

  # The RTL ties scan_out low until the chains are in.
  set out_net [::scan_port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  set changes [expr {$chain == $adc_chain ? ", clk_adc stretch of [llength $adc_order] after place [expr {$adc_after + 1}]" : ""}]
  puts $report [format "chain %d: %d cells, %s .. %s%s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $changes]
}
close $report
global_connect
puts "scan stitch: [expr {$count + [llength $adc_order]}] flops in $chains chains, clk_adc stretch in chain $adc_chain"
