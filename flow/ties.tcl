# SHARED TIES
# The floorplan gives every constant pin a tie cell of its own, nearly all
# of them on SRAM pins. Once the cells are placed, pins of one polarity that
# lie near each other share a tie: at most 8 pins a tie, the fanout limit
# of the kit, each within FCP_TIE_REACH (Manhattan) of the group's first
# pin, taken west to east. A tie under dont_touch (the spares' and the
# revision field's), a tie that drives a port and a tie on a partition's
# scan input, which the stitch takes off, keep their nets. The
# shared ties and their nets are kept from then on, since the placement
# repair would otherwise give every pin its own tie again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_reach [expr {round($::env(FCP_TIE_REACH) * $dbu)}]
set tie_pins_max 8

set ties_before 0
set ties_after 0
foreach {master_name output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $output] getNet]
    if {[$inst isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      incr ties_after
      continue
    }
    set scan_input 0
    foreach iterm [$net getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        set scan_input 1
      }
    }
    if {$scan_input} {
      incr ties_after
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm $inst]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  set count [llength $loads]
  set grouped [lrepeat $count 0]
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $grouped $first]} {
      continue
    }
    lassign [lindex $loads $first] x0 y0 iterm0 tie
    lset grouped $first 1
    set near {}
    for {set other [expr {$first + 1}]} {$other < $count} {incr other} {
      lassign [lindex $loads $other] x y
      if {$x - $x0 > $tie_reach} {
        break
      }
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {![lindex $grouped $other] && $distance <= $tie_reach} {
        lappend near [list $distance $other]
      }
    }
    set members [list $first]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_pins_max - 2}]] {
      lappend members [lindex $entry 1]
      lset grouped [lindex $entry 1] 1
    }

    # The first pin's tie takes the group, and stands at its centre.
    set tie_net [[$tie findITerm $output] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $loads $member] x y iterm old_tie
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$old_tie eq $tie} {
        continue
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $tie_net
      set left 0
      foreach load [$old_net getITerms] {
        if {[$load isInputSignal]} {
          incr left
        }
      }
      if {!$left} {
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $old_net
      }
    }
    $tie_net setDoNotTouch 1
    set master [$tie getMaster]
    $tie setLocation [expr {round($sum_x / [llength $members] - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / [llength $members] - [$master getHeight] / 2.0)}]
    incr ties_after
  }
}
puts "ties: $ties_before tie cells before sharing, $ties_after after"

# REVISION TIES
# The revision field's tiehi and tielo of each bit stand side by side, so
# that a new revision moves one connection over a few microns of metal.
# Synthesis leaves the cell of the other value unconnected, and the placer
# puts such a cell anywhere.
set revision_pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\]\.)u_high$} [$inst getName] -> prefix]} {
    continue
  }
  set low [$block findInst ${prefix}u_low]
  if {$low eq "NULL"} {
    error "ties: ${prefix}u_high has no u_low beside it"
  }
  set high_net [[$inst findITerm L_HI] getNet]
  set connected [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1 ? $inst : $low}]
  set open [expr {$connected eq $inst ? $low : $inst}]
  lassign [$connected getLocation] x y
  $open setLocation [expr {$x + [[$connected getMaster] getWidth]}] $y
  $inst setDoNotTouch 1
  $low setDoNotTouch 1
  incr revision_pairs
}
if {$revision_pairs && $revision_pairs != 4} {
  error "ties: $revision_pairs revision bits found, not 4"
}
puts "ties: $revision_pairs revision bits, each a tiehi beside a tielo"
