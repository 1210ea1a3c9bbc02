# LIBRARIES BY CORNER
define_corners slow typ fast
set sram_dir $::env(SRAM_DIR)
set corner_libs {}
foreach {corner cells sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib $::env(FCP_VIEWS)/fcp_probe_$corner.lib]
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libs $corner $files
}

# DESIGN
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MODES
# func takes the corners' own scenes, and each test mode gets one scene a
# corner, so that every repair below sees all nine with the window of each
# corner.
source $::env(FCP_FLOW_DIR)/scenes.tcl
::fcp_define_scenes $corner_libs $::env(FCP_SDC)
set scenes [lmap scene [sta::scenes] {$scene name}]

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing

# Worst setup and hold slack of each scene over all path groups
proc ::eco_worst {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1 -endpoint_path_count 1 -digits 3]
  set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} {
    error "eco: no $delay paths in scene $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc ::eco_report {title} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "eco %-8s %-13s setup %7.3f hold %7.3f" $title $name \
      [::eco_worst $name max] [::eco_worst $name min]]
  }
}
::eco_report before

# EDITS
# Fillers leave the rows for the new cells, and the router's incremental
# session takes every net that the edits touch.
remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# Routing moves the groups below the trunks' taps apart again. The clock
# tree stage's balance is run once more on the extracted wires, with
# stages named as ECO cells, so that they are the ones legalization moves.
set ::fcp_parasitics ""
set ::fcp_balance_prefix eco_clock_balance
set ::fcp_shared_prefix eco_clock_shared
source $::env(FCP_LEVEL_DIR)/clock_balance.tcl
::fcp_balance_clocks eco

# PARTITION CLOCK PINS
# The clock trunks lag each partition's clk_adc pin behind its clk_core pin
# on placement estimates, and routing moves the pins' arrivals by up to
# 0.15 ns. The lag is measured here on the extracted wires at every corner
# and held to its bounds: at least 0.10 ns at slow and 0.05 ns at typical
# and fast, at most 0.30 ns at slow. A lag short at any corner gets a
# buffer of the trunk cell at the clk_adc pin. The reason for the lag is
# given in the clock trunk script.
set lag_low {slow 0.10 typ 0.05 fast 0.05}
set lag_high 0.30
proc ::eco_pin_arrival {pin_name clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "eco: no arrival of $clock at $pin_name in $scene"
  }
  return $late
}
proc ::eco_lags {name} {
  set lags [dict create]
  foreach corner {slow typ fast} {
    dict set lags $corner [expr {[::eco_pin_arrival $name/clk_adc clk_adc $corner] \
      - [::eco_pin_arrival $name/clk_core clk_core $corner]}]
  }
  return $lags
}
proc ::eco_lag_short {lags low} {
  foreach corner {slow typ fast} {
    if {[dict get $lags $corner] < [dict get $low $corner]} {
      return 1
    }
  }
  return 0
}
set lag_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fcp_probe"} {
    continue
  }
  set name [$inst getName]
  set lags [::eco_lags $name]
  set start $lags
  set count 0
  while {$count < 8 && [::eco_lag_short $lags $lag_low]} {
    lassign [[$inst findITerm clk_adc] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/clk_adc] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_clock_lag_${name}_$count -net_name eco_clock_lag_net_${name}_$count
    incr count
    incr lag_buffers
    set lags [::eco_lags $name]
  }
  puts [format "eco: %s clk_adc lag slow %.3f typ %.3f fast %.3f to %.3f %.3f %.3f ns with %d buffers" $name \
    {*}[dict values $start] {*}[dict values $lags] $count]
  if {[dict get $lags slow] > $lag_high} {
    puts [format "eco: %s clk_adc lag %.3f ns at slow, over %.2f" $name [dict get $lags slow] $lag_high]
  }
}

# INPUT BUFFERS
# Every data input drives one buffer or delay cell next to its pin, beside
# the router's antenna diodes. Repair can take such a buffer out again: in
# the runs at the strip outline it rebuilt the scan inputs' buffers into
# logic, and the ADC valid bits go straight to their rank. The clocks and
# the two test controls, which are constant in each mode, keep their trees.
# The buffer is an sg13g2_buf_2: an sg13g2_buf_1 on a scan input drove 310
# fF of wire, over its limit of 300.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set port_name [get_full_name $port]
  if {[string match clk_* $port_name] || $port_name in {scan_en test_mode}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} {
    continue
  }
  set bare 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^sg13g2_(buf|dlygate|antennanp)} [get_property [get_cells -of_objects $load] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set bterm [$block findBTerm $port_name]
    set box [lindex [$bterm getBPins] 0]
    set bbox [[lindex [$box getBoxes] 0] getBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2000.0}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2000.0}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $net] -location [list $x $y] \
      -buffer_name eco_input_[incr port_buffers] -net_name eco_input_net_$port_buffers
    puts "eco: input buffer on $port_name"
  }
}

# RESET PINS
# Hold repair leaves removal alone, so a reset pin under the margin in any
# scene gets a delay cell of its own.
set hold_margin $::env(ECO_HOLD_MARGIN)
set removal_cells 0
set removal_pins {}
foreach scene $scenes {
  with_output_to_variable text [list report_checks -path_delay min -path_group asynchronous -format end \
    -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin]
  lappend removal_pins {*}[regexp -all -inline {\S+/RESET_B} $text]
}
foreach pin_name [lsort -unique $removal_pins] {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin_name] \
    -buffer_name eco_removal_[incr removal_cells] -net_name eco_removal_net_$removal_cells
  puts "eco: delay cell ahead of $pin_name"
}

# LEGALIZATION AND ROUTING
# Only the new cells move: the others are locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
extract_parasitics {*}$extract_args -for_timing
::eco_report edits

# TIMING REPAIR
# The test modes' hold, which the flow repairs only on placement estimates,
# is repaired here on the extracted wires in all nine scenes at once. Setup
# gets a margin too, because sign-off, whose slow corner takes 1.12 times
# the extracted capacitance, read the top's worst setup path 0.2 ns below
# the flow's final figure in its first runs and 0.6 ns below it on the
# bridge's response path in release 2.0 (run 032). For the same reason the
# capacitance and slew limits keep 15% in hand: one repair buffer drove
# 305 fF at sign-off against its limit of 300.
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
  -design_args [list -cap_margin 15 -slew_margin 15] -extract_args $extract_args -route_args $route_args
extract_parasitics {*}$extract_args -for_timing
::eco_report repaired
puts "eco: $lag_buffers clock lag buffers, $port_buffers input buffers, $removal_cells removal delay cells"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set faults [check_wiring]
if {$faults} {
  error "eco: $faults wiring faults after routing"
}
write_db $::env(FCP_ECO_DB)
