# Scenes for repair: each test mode once a corner, with the constraints read
# under that corner's role so that the clock-pin window of the role applies.
# With func_per_corner set, func gets a mode a corner in the same way, and
# its scenes take the corners' own names; the session must then have read
# the libraries without corners. Otherwise func keeps the session's own
# corners under one reading, which takes the widest window. Returns the
# names of the test scenes.
proc ::fcp_define_scenes {corner_libs sdc {func_per_corner 0}} {
  set roles {slow slow typ typical fast fast}
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  if {$func_per_corner} {
    dict for {corner libs} $corner_libs {
      set_mode func_$corner
      define_scene $corner -mode func_$corner -liberty $libs
      set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
      read_sdc -mode func_$corner $sdc
      set_propagated_clock [all_clocks]
    }
    set func_mode func_[lindex [dict keys $corner_libs] 0]
  } else {
    read_sdc -mode func $sdc
    set_propagated_clock [all_clocks]
    set func_mode func
  }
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
  unset ::env(SIGNOFF_MODE)
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    unset ::env(SIGNOFF_ROLE)
  }
  set_mode $func_mode
  puts "scenes: [lmap scene [sta::scenes] {$scene name}]"
  return $test_scenes
}
