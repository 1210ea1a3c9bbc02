# CLOCK ROOTS
# The tree builder balances each clock on its own, and left clk_apb 2.6 ns
# and clk_link 1.7 ns ahead of clk_core at slow. In shift and capture one
# test clock drives all four pins, so each gap became a hold miss between
# domains. Buffers of the tree's leaf kind go in at the root of each other
# clock until its mean arrival at the registers is within half a stage of
# clk_core's. Macros' clock pins are left out of the means.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::fcp_mean_arrival {name} {
  set clock [get_clocks $name]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set times {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    } elseif {[regexp "\\($name v\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2 - $fall_edge}]
    }
  }
  if {![llength $times]} {
    error "clock roots: no propagated arrival for $name"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One buffer between the clock port and everything that it drove
proc ::fcp_root_buffer {block master name index} {
  set port_net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master clock_root_${name}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_root_${name}_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

set target [::fcp_mean_arrival clk_core]
puts [format "clock roots: clk_core %.3f ns at slow" $target]
foreach name {clk_link clk_apb clk_adc} {
  set mean [::fcp_mean_arrival $name]
  set start $mean
  set stage 0.0
  set count 0
  while {$count < 40 && $mean + $stage / 2 < $target} {
    ::fcp_root_buffer $block $root_master $name $count
    incr count
    estimate_parasitics -placement
    set previous $mean
    set mean [::fcp_mean_arrival $name]
    set stage [expr {$mean - $previous}]
  }
  puts [format "clock roots: %s from %.3f to %.3f ns with %d buffers" $name $start $mean $count]
}
global_connect
detailed_placement

# PARTITION CLOCK PINS
# In shift and capture each partition's ring pointers cross between its two
# clocks as ordinary paths, and the top's trees to its two clock pins carry
# separate derates. With clk_adc at or ahead of clk_core at the pins, flat
# timing read -0.208 ns on the write pointer into its clk_core synchronizer,
# where the partition alone has +0.278 ns and the reverse crossing +1.227
# ns. Each partition's clk_adc pin is therefore delayed by buffers until it
# lags the same partition's clk_core pin by adc_lag at slow.
set adc_lag 0.12
proc ::fcp_pin_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "partition clock pins: no arrival of $clock at $pin_name"
  }
  return $late
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fcp_probe"} {
    continue
  }
  set name [$inst getName]
  set core [::fcp_pin_arrival $name/clk_core clk_core]
  set adc [::fcp_pin_arrival $name/clk_adc clk_adc]
  set start $adc
  set count 0
  while {$count < 8 && $adc < $core + $adc_lag} {
    lassign [[$inst findITerm clk_adc] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/clk_adc] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_lag_${name}_$count -net_name clock_lag_net_${name}_$count
    incr count
    estimate_parasitics -placement
    set adc [::fcp_pin_arrival $name/clk_adc clk_adc]
  }
  puts [format "partition clock pins: %s clk_core %.3f, clk_adc %.3f to %.3f ns with %d buffers" \
    $name $core $start $adc $count]
}
detailed_placement

# TEST-MODE HOLD
# In shift and capture the reset pins act directly, and the lockup latches
# hand on to the falling-edge ranks at the same edge. Neither is timed in
# functional mode, the only one that the flow's repair loads, so hold is
# repaired in both test modes first, with the functional margin. Hold
# repair leaves removal alone: a reset pin that misses it gets a delay cell
# of its own. The reset pins' test budgets are then dropped, as functional
# mode gives them none.
set ::clock_tree_built 1
set delay_master sg13g2_dlygate4sd1_1
set delayed 0
foreach mode {shift capture} {
  set ::env(SIGNOFF_MODE) $mode
  source $::env(FCP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_checks -path_delay min -path_group asynchronous -format end \
      -scenes [$scene name] -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]
    foreach pin_name [lsort -unique [regexp -all -inline {\S+/RESET_B} $text]] {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pin_name] \
        -buffer_name removal_delay_[incr delayed] -net_name removal_delay_net_$delayed
    }
  }
  estimate_parasitics -placement
}
puts "test-mode hold: $delayed reset pins behind a delay cell"
unset ::env(SIGNOFF_MODE)
foreach {port clock} {rst_core_n clk_core rst_link_n clk_link rst_adc_n clk_adc rst_apb_n clk_apb} {
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
}
detailed_placement

source $::env(FCP_FLOW_DIR)/hooks/post_cts.tcl
