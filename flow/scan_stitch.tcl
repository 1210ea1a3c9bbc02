# SCAN CHAINS
# A change of clock along a chain goes through a lockup latch clocked by the
# clock that launches into it, so that the data is held for half a cycle.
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

proc ::scan_port_of {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    return ""
  }
  return [[lindex $bterms 0] getName]
}

# The clock domain of a flop: {PORT rise} when a clock port drives it, and
# {PORT fall} when one inverter of a clock port does. The kit has no
# falling-edge flop, so synthesis builds them that way.
proc ::scan_domain {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set port [::scan_port_of $clock]
  if {$port ne ""} {
    return [list $port rise]
  }
  foreach iterm [$clock getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    # a gated flop belongs to the clock of its gate
    if {[regexp {^sg13g2_slgcp_} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm CLK] getNet]
      if {$input ne "NULL" && [set port [::scan_port_of $input]] ne ""} {
        return [list $port rise]
      }
    }
    if {[regexp {^sg13g2_inv_} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL" && [set port [::scan_port_of $input]] ne ""} {
        return [list $port fall]
      }
    }
  }
  error "scan stitch: [$inst getName] is clocked by [$clock getName], neither a clock port nor its inverter"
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
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # clock gates have a test enable too, and no scan data
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  dict lappend domains [::scan_domain $inst] $inst
}
set flop_count [tcl::mathop::+ {*}[lmap {domain insts} $domains {llength $insts}]]

# PARTITIONS
# A hardened block with scan ports takes place in every chain, from its own
# scan_in to its scan_out of the same index.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend partitions $inst
  }
}

# LOCKUP LATCHES
# sg13g2_dllrq_1 is open while its GATE_N is low, so it passes the
# launching flop's data at the falling edge and holds it through the next
# rising edge. Its reset is tied off.
set latch_master [::scan_master sg13g2_dllrq_1]
set tie_master [::scan_master sg13g2_tiehi]
# A latch takes the launching flop's clock ahead of its clock gate. The
# latch stands beside the cell that it feeds, often far from the gate's
# group, where a leaf of the gated tree came to 161 ps of slew at typical
# (layout v). In shift the gates are open, so both edges are the same.
proc ::scan_ungated {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_slgcp_} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

proc ::scan_lockup {block name clock x y latch_master tie_master} {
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

set core_net [::scan_port_net $block clk_core]
set chain_notes [lrepeat $chains ""]
if {![llength $partitions]} {
  # PARTITION CHAINS
  # The clk_core flops are cut into the chains, and the clk_adc flops form
  # one stretch in the chain that passes nearest to them.
  foreach domain [dict keys $domains] {
    if {$domain ni {{clk_core rise} {clk_adc rise}}} {
      error "scan stitch: no place in the chains for the domain $domain"
    }
  }
  set adc_net [::scan_port_net $block clk_adc]
  set core_order [::scan_snake [dict get $domains {clk_core rise}] $column_width]
  set adc_order [::scan_keep_first_stage_inside [::scan_snake [dict get $domains {clk_adc rise}] $column_width]]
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

  set core_lockup [::scan_lockup $block scan_lockup_core $core_net \
    {*}[[lindex $chain_orders $adc_chain $adc_after] getLocation] $latch_master $tie_master]
  set adc_lockup [::scan_lockup $block scan_lockup_adc $adc_net \
    {*}[[lindex $adc_order end] getLocation] $latch_master $tie_master]
  set stretch [list $core_lockup {*}$adc_order $adc_lockup]
  lset chain_orders $adc_chain [linsert [lindex $chain_orders $adc_chain] [expr {$adc_after + 1}] {*}$stretch]
  lset chain_notes $adc_chain ", clk_adc stretch of [llength $adc_order] after place [expr {$adc_after + 1}]"
  set latch_count 2
} else {
  # TOP CHAINS
  # Every chain passes the partitions west to east and takes its share of
  # the top's own flops between the second and the third. The share runs
  # through the falling-edge domains first, then the rising-edge ones, with
  # clk_core last. A falling-edge flop behind a rising-edge one of the same
  # clock would take that flop's new value in the same cycle.
  if {[llength $partitions] != 4} {
    error "scan stitch: [llength $partitions] partitions, the chains are laid out for four"
  }
  set partitions [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $partitions]

  set falling {}
  set rising {}
  foreach domain [lsort [dict keys $domains]] {
    if {[lindex $domain 1] eq "fall"} {
      lappend falling $domain
    } elseif {$domain ne {clk_core rise}} {
      lappend rising $domain
    }
  }
  set domain_order [list {*}$falling {*}$rising {clk_core rise}]
  foreach domain $domain_order {
    if {![dict exists $domains $domain]} {
      error "scan stitch: no flops in the domain $domain"
    }
  }

  # Each domain is cut into one piece a chain along the snake.
  set shares [lrepeat $chains {}]
  foreach domain $domain_order {
    set order [::scan_snake [dict get $domains $domain] $column_width]
    set count [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set piece [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
      if {[llength $piece]} {
        lset shares $chain [list {*}[lindex $shares $chain] [list $domain [::scan_keep_first_stage_inside $piece]]]
      }
    }
  }

  # Input pins of the next stretch, for the latches' places. A latch
  # stands beside the cell that it feeds, so that the long wire of a hop
  # has the full cycle up to the latch.
  proc ::scan_pin_place {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [$inst getBBox]
    set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$y <= [$outline yMin]} {
      set y [expr {[$outline yMin] - $margin}]
    } elseif {$y >= [$outline yMax]} {
      set y [expr {[$outline yMax] + $margin}]
    } elseif {$x <= [$outline xMin]} {
      set x [expr {[$outline xMin] - $margin}]
    } elseif {$x >= [$outline xMax]} {
      set x [expr {[$outline xMax] + $margin}]
    }
    return [list $x $y]
  }

  set chain_orders {}
  set latch_count 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Stretches as {flops DOMAIN CELLS} or {partition INSTANCE}. A
    # partition launches and captures on clk_core.
    set stretches {}
    foreach inst [lrange $partitions 0 1] {
      lappend stretches [list partition $inst]
    }
    foreach share [lindex $shares $chain] {
      lappend stretches [list flops {*}$share]
    }
    foreach inst [lrange $partitions 2 3] {
      lappend stretches [list partition $inst]
    }

    set order {}
    set launch_net $core_net
    set launch_domain {clk_core rise}
    set launch_kind port
    set index 0
    set changes {}
    foreach stretch $stretches {
      lassign $stretch kind first rest
      if {$kind eq "partition"} {
        set domain {clk_core rise}
        set cells [list $first]
        lassign [::scan_pin_place $first "scan_in\[$chain\]"] x y
      } else {
        set domain $first
        set cells $rest
        lassign [[lindex $cells 0] getLocation] x y
      }

      # A latch at each partition's ends, at the chain's ends, and where the
      # clock changes. From a falling to a rising edge of one clock the
      # half cycle needs none.
      set same_clock [expr {[lindex $launch_domain 0] eq [lindex $domain 0]}]
      set edge_pair "[lindex $launch_domain 1] [lindex $domain 1]"
      if {$kind eq "partition" || $launch_kind ne "flops" ||
          !($same_clock && $edge_pair in {{rise rise} {fall fall} {fall rise}})} {
        lappend order [::scan_lockup $block scan_lockup_${chain}_$index $launch_net $x $y $latch_master $tie_master]
        incr index
        incr latch_count
      }
      if {$domain ne $launch_domain} {
        lappend changes "[join $launch_domain { }] to [join $domain { }]"
      }
      lappend order {*}$cells

      set launch_kind $kind
      set launch_domain $domain
      set launch_net [expr {$kind eq "partition" ? $core_net : [::scan_ungated [[[lindex $cells end] findITerm CLK] getNet]]}]
    }

    # The last partition's scan_out reaches the port through a latch beside
    # the port.
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend order [::scan_lockup $block scan_lockup_${chain}_$index $launch_net \
      [$out_box xMin] [$out_box yMax] $latch_master $tie_master]
    incr latch_count
    lappend chain_orders $order
    lset chain_notes $chain ", [llength $changes] clock changes ([join $changes {, }])"
  }
}

# STITCH
# Each scan input and output gets a buffer of its own beside the chain's
# end, because the ports switch during shift.
set buffer_master [::scan_master sg13g2_buf_2]

# The RTL ties scan_out low until the chains are in: the tie cell and any
# buffers between it and the port go.
proc ::scan_clear_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tielo $master]} {
      odb::dbInst_destroy $driver
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL" && [llength [$input getITerms]] <= 1} {
        ::scan_clear_driver $input
      }
    } else {
      error "scan stitch: [$net getName] is driven by [$driver getName], not by a tie cell"
    }
  }
}

# A partition's scan_in was tied low. The tie cell goes once it has no load.
proc ::scan_drop_idle_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {!$loads && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
  }
}

set report [open $::env(REPORTS_DIR)/fcp_scan_chains.rpt w]
puts $report "chains $chains, flops $flop_count, partitions [llength $partitions], lockup latches $latch_count"
dict for {domain insts} $domains {
  puts $report "domain [join $domain { }]: [llength $insts] flops"
}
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
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm "scan_in\[$chain\]"]
      set tie_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
      if {$tie_net ne "NULL"} {
        ::scan_drop_idle_tie $tie_net
      }
      set out [$inst findITerm "scan_out\[$chain\]"]
      set previous [$out getNet]
      if {$previous eq "NULL"} {
        set previous [::scan_net $block "[$inst getName]_scan_out_$chain"]
        $out connect $previous
      }
      continue
    }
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

  set out_net [::scan_port_net $block "scan_out\[$chain\]"]
  ::scan_clear_driver $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts $report [format "chain %d: %d cells, %s .. %s%s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [lindex $chain_notes $chain]]
}
close $report
global_connect
puts "scan stitch: $flop_count flops and [llength $partitions] partitions in $chains chains, $latch_count lockup latches"
