# Trees below the top's clock gates, built here instead of by the tree
# builder, which made trees of up to 17 levels under these gates. Each gate
# drives one buffer, and the levels below it follow from the group's flops
# and the kit's fanout limit of 8: one level up to 8 flops, two up to 64,
# three up to 512. Only buffers are used, so every flop keeps the clock's
# sense. Each level splits its sinks in two along their wider side until
# every part fits the level below, and each buffer stands at the centroid
# of what it drives.

set ::fcp_tree_fanout 8
set ::fcp_tree_outlier 300.0
set ::fcp_tree_leaf_sinks 6

# Cells by the wire they drive, the sum of the distances to their loads: a
# group spread over the fit region (the vector and the banks, up to 1,400
# um wide) has its upper levels on long wires, which a buffer of drive 8
# took 1.1 ns longer to charge than the small groups' trees at slow.
# A leaf of drive 4 on 400 um of wire passed the sign-off's clock slew
# limit of 150 ps at typical, and one of drive 8 on 250 um came to 154 ps.
set ::fcp_tree_cells {{100 sg13g2_buf_4} {200 sg13g2_buf_8} {1e9 sg13g2_buf_16}}
set ::fcp_tree_upper_cells {{400 sg13g2_buf_8} {1e9 sg13g2_buf_16}}

# Sinks as {x y iterm}, in um
proc ::fcp_tree_points {iterms} {
  return [lmap iterm $iterms {concat [::fcp_xy $iterm] [list $iterm]}]
}

# Parts of at most cap points each, by halving along the wider side
proc ::fcp_tree_split {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [::fcp_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [::fcp_tree_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc ::fcp_tree_levels {count} {
  set levels 1
  set reach $::fcp_tree_fanout
  while {$count > $reach} {
    incr levels
    set reach [expr {$reach * $::fcp_tree_fanout}]
  }
  return $levels
}

# A buffer at the centroid of its loads, which move to its output; returns
# the buffer's input iterm
proc ::fcp_tree_buffer {name cells loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::fcp_centroid $loads] x y
  set wire 0.0
  foreach iterm $loads {
    lassign [::fcp_xy $iterm] load_x load_y
    set wire [expr {$wire + abs($load_x - $x) + abs($load_y - $y)}]
  }
  foreach entry $cells {
    lassign $entry reach master_name
    if {$wire <= $reach} {
      break
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm X] connect $output
  return [$buffer findITerm A]
}

# The subtree over points with the given levels; returns its root's input
proc ::fcp_tree_build {prefix points levels} {
  if {$levels == 1} {
    set loads [lmap point $points {lindex $point 2}]
    return [::fcp_tree_buffer ${prefix} $::fcp_tree_cells $loads]
  }
  # A sink far from every other, such as a scan lockup latch beside the
  # next chain's first flop, gets a leaf of its own beside it, so that no
  # leaf is pulled away from its flops onto a long wire.
  set near {}
  set far {}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach other $points {
      if {$other ne $point} {
        set nearest [expr {min($nearest, abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y))}]
      }
    }
    if {$nearest > $::fcp_tree_outlier && [llength $far] < 2} {
      lappend far $point
    } else {
      lappend near $point
    }
  }
  # Leaves take six sinks where the level above has room for more of them:
  # the operand register's flops lie up to 600 um apart, and a leaf over
  # seven of them came to 154 ps of clock slew at typical.
  set cap [expr {int(pow($::fcp_tree_fanout, $levels - 1))}]
  if {$levels == 2} {
    set cap $::fcp_tree_leaf_sinks
  }
  set parts [expr {min($::fcp_tree_fanout, ([llength $near] + $cap - 1) / $cap)}]
  if {$parts + [llength $far] > $::fcp_tree_fanout} {
    set near $points
    set far {}
    set parts [expr {min($::fcp_tree_fanout, ([llength $near] + $cap - 1) / $cap)}]
  }
  set inputs {}
  set index 0
  foreach part [::fcp_tree_split $near $parts] {
    lappend inputs [::fcp_tree_build ${prefix}_[incr index] $part [expr {$levels - 1}]]
  }
  foreach point $far {
    lappend inputs [::fcp_tree_build ${prefix}_[incr index] [list $point] 1]
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return [::fcp_tree_buffer $prefix $::fcp_tree_upper_cells $inputs]
}

# Whether the sinks are all registers or macros, with no clock buffer or
# inverter among them that a tree here would hide from the tree builder
proc ::fcp_tree_sinks_plain {iterms} {
  foreach iterm $iterms {
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {[llength $iterms] > 0}]
}

# A tree under every gate of the top. The gate's output net keeps one load,
# the tree's root buffer.
proc ::fcp_gate_trees {} {
  set block [ord::get_db_block]
  set built 0
  set cells 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set levels [::fcp_tree_levels [llength $sinks]]
    set before [llength [$block getInsts]]
    set root [::fcp_tree_build clock_gate_tree_[incr built] [::fcp_tree_points $sinks] $levels]
    $root connect $net
    set added [expr {[llength [$block getInsts]] - $before}]
    incr cells $added
    puts [format "gate trees: %s %d flops, %d levels, %d buffers" [$inst getName] [llength $sinks] $levels $added]
  }
  puts "gate trees: $built gates, $cells buffers"
}
