# LIBRARIES BY CORNER
# The libraries are read without corners, and every scene names its own
# (flow/scenes.tcl), so that func, too, gets a mode a corner with its own
# window between clock pins.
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
    read_liberty $file
  }
  dict set corner_libs $corner $files
}

# DESIGN
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARTITION PIN ANTENNAS
# The partition's LEF gives each input's gate area on one layer (LAYER
# Metal4), so the router counts no wire below that layer towards the pin,
# where sign-off counts every layer from the pin up. On layout q the net
# into u_probe1's cfg_addr[0] reached the pin over 285 um of Metal3, joined
# to its diode only on Metal4, and sign-off read a ratio of 322 against 200
# on Metal3, which the router had passed since routing. Each such pin here
# takes the same area on every layer.
set antenna_pins 0
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {![$cell isBlock]} {
      continue
    }
    foreach mterm [$cell getMTerms] {
      if {![$mterm hasDefaultAntennaModel]} {
        continue
      }
      set model [$mterm getDefaultAntennaModel]
      set areas {}
      set unlayered 0
      foreach entry [$model getGateArea] {
        lassign $entry area layer
        lappend areas $area
        if {$layer eq "NULL"} {
          set unlayered 1
        }
      }
      if {[llength $areas] && !$unlayered} {
        $model addGateAreaEntry [tcl::mathfunc::max {*}$areas]
        incr antenna_pins
      }
    }
  }
}
puts "eco: $antenna_pins macro pins take their gate area on every layer"

# MODES
# func and each test mode get one scene a corner, so that every repair
# below sees all nine with the window of each corner.
source $::env(FCP_FLOW_DIR)/scenes.tcl
::fcp_define_scenes $corner_libs $::env(FCP_SDC) 1
set scenes [lmap scene [sta::scenes] {$scene name}]

# PARASITICS AS SIGN-OFF READS THEM
# The platform's RC script gives every cut layer 2 ohms, where the kit's
# technology LEF gives 20 to 22 ohms from Cont to Via4: each cut takes its
# LEF resistance back before any extraction here. Sign-off also takes the
# extracted capacitance 1.12 times at slow and 0.88 times at fast (the
# extraction corners of the hand-off's SPEF). On layout l of the top's
# rebuilt clock the ECO, which read neither, saw the groups on long tap
# wires 0.1 to 0.28 ns earlier than sign-off and the partitions' pins only
# 0.06 ns earlier, and balanced them late. The clock balance and the hold
# recovery below time every scene on the corner's copy of the extraction;
# the repair at the end extracts nominal wires with the LEF's cuts.
proc ::eco_lef_cuts {lef} {
  set stream [open $lef]
  set cuts {}
  set layer ""
  set cut 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $stream
  if {![dict size $cuts]} {
    error "eco: no cut layer with a resistance in $lef"
  }
  return $cuts
}
set tech_lef [glob $::env(PLATFORM_DIR)/lef/*_tech.lef]
dict for {name ohms} [::eco_lef_cuts $tech_lef] {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "eco: cut layer $name of the LEF is not in the design"
  }
  puts [format "eco: cut layer %s %.3f ohm to %s ohm" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set ::eco_corner_scale {slow 1.12 typ 1.0 fast 0.88}
proc ::eco_signoff_parasitics {extract_args} {
  extract_parasitics {*}$extract_args -for_timing
  set nominal $::env(REPORTS_DIR)/eco_nominal.spef
  write_spef $nominal
  set stream [open $nominal]
  set lines {}
  while {[gets $stream line] >= 0} {
    lappend lines $line
    if {[string match {\*C_UNIT *} $line] || [llength $lines] > 50} {
      break
    }
  }
  set rest [read $stream]
  close $stream
  if {![regexp {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)$} [lindex $lines end] -> unit scale]} {
    error "eco: no *C_UNIT line in the header of $nominal"
  }
  dict for {corner factor} $::eco_corner_scale {
    set file $::env(REPORTS_DIR)/eco_$corner.spef
    set out [open $file w]
    puts $out [join [lrange $lines 0 end-1] \n]
    puts $out [format "*C_UNIT %g %s" [expr {$unit * $factor}] $scale]
    puts -nonewline $out $rest
    close $out
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {$name eq $corner || [string match *_$corner $name]} {
        read_spef -corner $name $file
      }
    }
  }
}
::eco_signoff_parasitics $extract_args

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
# The bounds are held 0.02 ns inside: the clock check takes the lag at
# the partition's first clock cells, 0.016 ns at slow and 0.008 ns at fast
# behind the pins, and on layout o it read u_probe1 at 0.091 ns at slow
# where this step had read 0.107 at the pins.
set lag_low {slow 0.12 typ 0.07 fast 0.07}
set lag_high 0.28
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

# HOLD RECOVERY
# The flow's repairs put hold cells in on placement and global-route
# estimates, against a clock that the routed balance above then moves by up
# to 0.4 ns. On layout l of the top's rebuilt clock, sign-off read the
# worst hold path through 1,800 of the top's 2,086 hold cells at least
# 0.1 ns above zero in every mode and corner, and through 650 of them at
# over 0.35 ns. Each hold cell (named hold<N> by the repair) is tried here,
# the ones with most slack first: its loads go onto its input net, and it
# is taken out if every hold path through them keeps the recovery margin in
# all nine scenes, each with its corner's window between clock pins. The
# loads then have no wire yet, which times their data early, and the
# margin is the repair's plus 0.06 ns for the new stages' wires. Setup only
# gains. What the routed wires still lack, the repair below puts back.
set recover_margin [expr {$::env(ECO_HOLD_MARGIN) + 0.06}]
set scene_order [concat [lsearch -all -inline $scenes *fast] [lsearch -all -inline $scenes *typ] \
  [lsearch -all -inline $scenes *slow]]
proc ::eco_hold_slack {pins scene} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay min -scenes $scene \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc ::eco_least_hold {pins scenes floor} {
  set least ""
  foreach scene $scenes {
    set slack [::eco_hold_slack $pins $scene]
    if {$slack ne "" && ($least eq "" || $slack < $least)} {
      set least $slack
      if {$least < $floor} {
        break
      }
    }
  }
  return $least
}
proc ::eco_hold_recovery {margin label} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
        || [llength [[$output getNet] getBTerms]]} {
      continue
    }
    set slack [::eco_least_hold [get_pins $name/X] [lsearch -all -inline $::eco_scenes *fast] -1e9]
    if {$slack ne "" && $slack >= $margin} {
      lappend candidates [list $name $slack]
    }
  }
  set recovered 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [$block findInst [lindex $entry 0]]
    set from [[$inst findITerm A] getNet]
    set to [[$inst findITerm X] getNet]
    set loads [::fcp_loads $to]
    set pins [get_pins -quiet -of_objects [get_nets -quiet [$to getName]] -filter "direction == input"]
    if {![llength $loads] || [llength $pins] != [llength $loads]} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $from
    }
    set least [::eco_least_hold $pins $::eco_scene_order $margin]
    if {$least ne "" && $least < $margin} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $to
      }
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $to
    incr recovered
  }
  puts "eco: hold recovery $label took out $recovered of [llength $candidates] hold cells with slack in hand at fast, kept $kept"
}
set ::eco_scenes $scenes
set ::eco_scene_order $scene_order
::eco_hold_recovery $recover_margin edits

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
# 305 fF at sign-off against its limit of 300. Hold is repaired only at
# the ends under the margin (see flow/top/post_cts.tcl).
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
  -design_args [list -cap_margin 15 -slew_margin 15] -hold_args $::env(FCP_HOLD_ARGS) \
  -extract_args $extract_args -route_args $route_args
extract_parasitics {*}$extract_args -for_timing
::eco_report repaired
puts "eco: $lag_buffers clock lag buffers, $port_buffers input buffers, $removal_cells removal delay cells"

# HOLD ON SIGN-OFF'S VIEW
# The repair above times nominal wires, and keeps its hold margin only
# where that costs none of its setup margin. On layout n sign-off, with
# 0.88 times the capacitance at fast, read an SRAM data input 0.056 ns
# below the repair's figure and 0.032 ns short. Hold is repaired once more
# on each corner's own capacitance, to the same margin, with setup held at
# zero, and the new cells are routed. Ahead of it, the hold cells that the
# routed balance and repair left with slack are taken out on the same
# view, now with only 0.02 ns for the wire that each bypass leaves out.
::eco_signoff_parasitics $extract_args
global_route -start_incremental
::eco_hold_recovery [expr {$hold_margin + 0.02}] routed
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# This is the last hold repair, and sign-off must keep 0.02 ns of hold
# slack. Release 2.1 had the repair's 0.04 ns here and sign-off read an
# SRAM data input at fast 0.032 ns below it (+0.008 ns, run 037), so the
# repair keeps 0.03 ns more.
set final_hold_margin [expr {$hold_margin + 0.03}]
repair_timing -hold -hold_margin $final_hold_margin {*}$::env(FCP_HOLD_ARGS) -verbose

set locked {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
detailed_route {*}$route_args

# ANTENNAS
# With the partitions' gate areas as sign-off counts them (PARTITION PIN
# ANTENNAS above), every net into a partition is checked here, and a
# diode goes where one is short.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
# A net that the repair cannot mend is left to sign-off's antenna check,
# which judges the GDS: on layout r the router kept one ADC rank output
# into u_probe2 over its ratio after three rounds, which sign-off passed.
set antenna_left [check_antennas]
puts "eco: $antenna_rounds rounds of antenna repair, $antenna_left nets over the router's ratio left"
::eco_signoff_parasitics $extract_args
::eco_report signoff_view
puts "eco: hold on sign-off's view added $added cells"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set faults [check_wiring]
if {$faults} {
  error "eco: $faults wiring faults after routing"
}
write_db $::env(FCP_ECO_DB)
