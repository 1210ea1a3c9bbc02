# LIBRARIES BY CORNER
set corners {slow typ fast}
set roles {slow slow typ typical fast fast}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(FCP_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MODES
# func takes the corners' own scenes. Each test mode gets a mode of its own
# a corner, so that the constraints are read with that corner's role and
# the window of the role applies.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc -mode func $::env(FCP_SDC)
set_propagated_clock [all_clocks]
set test_scenes {}
foreach mode {shift capture} {
  foreach corner $corners {
    set name ${mode}_$corner
    set_mode $name
    define_scene $name -mode $name -liberty $::env(FCP_LIBS_$corner)
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    read_sdc -mode $name $::env(FCP_SDC)
    set_propagated_clock [all_clocks]
    lappend test_scenes $name
  }
}
unset ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
set_mode func
puts "window: scenes [lmap scene [sta::scenes] {$scene name}]"

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing

# Worst setup and hold slack of each scene over all path groups
proc ::window_worst {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1 -endpoint_path_count 1 -digits 3]
  set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} {
    error "window: no $delay paths in scene $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc ::window_report {title} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "window %-8s %-15s setup %7.3f hold %7.3f" $title $name \
      [::window_worst $name max] [::window_worst $name min]]
  }
}

# Hold endpoints short of the window: a dict from endpoint pin to the worst
# shortfall over the test scenes, with the clocks and scene of that path.
proc ::window_short {scenes} {
  set short [dict create]
  foreach scene $scenes {
    # Each test scene has a mode of its own, whose clocks are its own.
    set_mode $scene
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        set from [get_name $launch]
        set to [get_name $capture]
        if {$from eq $to} {
          continue
        }
        foreach path [find_timing_paths -path_delay min -scenes $scene -from $launch -to $capture \
            -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
          set slack [get_property $path slack]
          set pin [get_full_name [get_property $path endpoint]]
          if {![dict exists $short $pin] || $slack < [lindex [dict get $short $pin] 0]} {
            dict set short $pin [list $slack $from $to $scene \
              [get_full_name [get_property $path startpoint]]]
          }
        }
      }
    }
  }
  set_mode func
  return $short
}
proc ::window_list {title short} {
  puts "window $title: [dict size $short] endpoints short of the window"
  dict for {pin item} $short {
    lassign $item slack from to scene start
    puts [format "window %s %-8s -> %-8s %-15s %7.3f %s from %s" $title $from $to $scene $slack $pin $start]
  }
}

::window_report before
set short [::window_short $test_scenes]
::window_list before $short

# DELAY CELLS
# Only delay cells are added, into free sites. Clock trees, trunks and
# every other cell keep their places, and no other repair runs, so that the
# released clocks and the partitions' pin lag stay as they are.
# Each short endpoint gets delay cells ahead of its pin, on that pin alone,
# until every test scene meets the window there. Wires keep their extracted
# parasitics and the new nets are counted without wire. The cell is chosen
# from the shortfall: the longest delay cell for one over 0.15 ns, the
# middle one over 0.08 ns and the shortest for the rest. The endpoints'
# functional setup slack is reported after each round.
proc ::window_pin_slack {pin_name scenes} {
  set worst {}
  foreach scene $scenes {
    set_mode $scene
    foreach path [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin_name] \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}

# Worst functional setup slack at a pin over the corners' scenes
proc ::window_pin_setup {pin_name} {
  set worst {}
  foreach scene {slow typ fast} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin_name] \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set rounds $::env(FCP_ECO_ROUNDS)
set edited [dict keys $short]
set added 0
for {set round 1} {$round <= $rounds && [dict size $short]} {incr round} {
  if {$round == 1} {
    remove_fillers
    global_route -start_incremental
  }
  dict for {pin_name item} $short {
    set slack [::window_pin_slack $pin_name $test_scenes]
    set count 0
    while {$slack ne "" && $slack < 0 && $count < 6} {
      set inst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
      set odb_inst [$block findInst $inst]
      lassign [$odb_inst getLocation] x y
      set cell sg13g2_dlygate4sd1_1
      if {$slack < -0.15} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$slack < -0.08} {
        set cell sg13g2_dlygate4sd2_1
      }
      incr added
      set name window_delay_$added
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name window_delay_net_$added
      incr count
      set slack [::window_pin_slack $pin_name $test_scenes]
    }
    puts [format "window round %d: %s %d delay cells, slack %s before routing" $round $pin_name $count $slack]
  }

  # Only the new cells move: the others are locked around the placer.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match window_delay_* [$inst getName]]} {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/window_route_drc_$round.rpt -verbose 1
  extract_parasitics {*}$extract_args -for_timing
  set short [::window_short $test_scenes]
  ::window_list "round $round" $short
  lappend edited {*}[dict keys $short]
  set edited [lsort -unique $edited]
  foreach pin_name $edited {
    puts [format "window round %d: %s functional setup %.3f, test hold %.3f" $round $pin_name \
      [::window_pin_setup $pin_name] [::window_pin_slack $pin_name $test_scenes]]
  }
  if {[dict size $short] && $round < $rounds} {
    global_route -start_incremental
  }
}
puts "window: $added delay cells in all"

::window_report after
if {[dict size $short]} {
  puts "window: [dict size $short] endpoints still short of the window"
}

# FILL AND SUPPLIES
if {$added} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
write_db $::env(FCP_ECO_DB)
