# Scenes for repair on the routed database: func at each corner, and each
# test mode once a corner, with the constraints read under that corner's
# role so that the clock-pin window of the role applies. Returns the names
# of the test scenes.
proc ::fcp_define_scenes {corner_libs sdc} {
  set roles {slow slow typ typical fast fast}
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc -mode func $sdc
  set_propagated_clock [all_clocks]
  set test_scenes {}
  foreach mode {shift capture} {
    dict for {corner libs} $corner_libs {
      set name ${mode}_$corner
      set_mode $name
      define_scene $name -mode $name -liberty $libs
      set ::env(SIGNOFF_MODE) $mode
      set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
      read_sdc -mode $name $sdc
      set_propagated_clock [all_clocks]
      lappend test_scenes $name
    }
  }
  unset ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
  set_mode func
  puts "scenes: [lmap scene [sta::scenes] {$scene name}]"
  return $test_scenes
}
