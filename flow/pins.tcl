# Pin places from the floorplan generator: clocks at fixed points, the other
# ports in groups along their edge. A pattern that matches no port, or a port
# that no group takes, stops the floorplan.
source $::env(FCP_FLOORPLAN)

set vertical_layer Metal2
set horizontal_layer Metal3

# CLOCKS
lassign $::floorplan_die die_x1 die_y1 die_x2 die_y2
set fixed {}
foreach pin $::floorplan_fixed_pins {
  set name [dict get $pin name]
  if {[llength [get_ports -quiet $name]] != 1} {
    error "fixed pin $name: no such port"
  }
  set y [expr {[dict get $pin edge] eq "top" ? $die_y2 : $die_y1}]
  place_pin -pin_name $name -layer $vertical_layer \
    -location [list [dict get $pin x] $y] -force_to_die_boundary
  lappend fixed $name
}

# GROUPS
set grouped $fixed
foreach group $::floorplan_pins {
  set names {}
  foreach pattern [dict get $group names] {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "pin group [dict get $group edge]: $pattern matches no port"
    }
    foreach port $ports {
      set name [get_name $port]
      if {[lsearch -exact $grouped $name] < 0} {
        lappend names $name
        lappend grouped $name
      }
    }
  }
  lassign [dict get $group span] begin end
  set_io_pin_constraint -pin_names $names -region [dict get $group edge]:$begin-$end
}

foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_name $port]] < 0} {
    error "port [get_name $port] has no pin group"
  }
}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 0.84
