# FLAT SESSION
# flat_timing.tcl reads the design, parasitics and constraints of the scene.
# Its own summary, without clock arrivals, goes to the report beside the
# result, where it is read for the parasitics and the worst slack by pair.
set result $::env(FCP_RESULT)
set ::env(FCP_RESULT) $::env(FCP_REPORT)
set ::env(FCP_ARRIVALS) 0
source [file join [file dirname [info script]] flat_timing.tcl]

# HOLD-FIX CELLS
# The top's own cells named hold<N> by the repair, and delay cells of any
# name, as the hold-fix count takes them. The worst hold path through each
# cell's output, over every clock pair; "none" where no timed hold path
# passes through it.
set stream [open $result w]
puts $stream "mode $::env(FCP_MODE)"
puts $stream "corner $::env(FCP_CORNER)"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^hold\d+$} $name] && ![string match sg13g2_dlygate* $master]} {
    continue
  }
  # a spare cluster's delay cell is no hold fix
  if {[regexp {^spare_\d+_} $name]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    error "$name: [llength $outputs] output pins"
  }
  set worst none
  set ends {- - - -}
  foreach path [find_timing_paths -through $outputs -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set ends [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $stream [format "hold_cell %s %s %s %s" $name $master \
    [expr {$worst eq "none" ? "none" : [format %.5f $worst]}] [join $ends { }]]
}
puts $stream "end"
close $stream
