# SPARE CELLS
# Clusters of spare cells for a later fix in metal only, placed after global
# placement, when the registers stand where they will stay. The clusters
# follow the registers: every register lies within FCP_SPARE_REACH of one,
# and there are as many as FCP_SPARE_SHARE of the standard-cell area asks,
# the extra ones where registers are densest, and each on the emptiest
# rows near its place (flow/spare_places.py). They are fixed on legal
# sites, so that detailed placement moves the few cells under them.
#
# Each cluster holds two scan flops of the design's own type, two mux2 for
# load enables, two each of nand2, nor2 and inv, one each of xor2, a21oi,
# o21ai, buf_4 and dlygate4sd3, and four tielo and one tiehi that hold the
# 30 spare inputs, no tie over 8 pins. The flops are clocked from the
# level's ungated clk_core, take scan_en and join the chains, so that a fix
# that uses one changes neither the clock tree nor the chains. Every spare
# cell but the flops is dont_touch, and so are the ties' nets: a flop under
# dont_touch stops the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# role master, and the rows of a cluster from south to north
set ::fcp_spare_masters {
  flop_0 sg13g2_sdfrbpq_1  flop_1 sg13g2_sdfrbpq_1
  mux_0 sg13g2_mux2_1      mux_1 sg13g2_mux2_1
  nand_0 sg13g2_nand2_1    nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1      nor_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1       inv_1 sg13g2_inv_1
  xor_0 sg13g2_xor2_1      aoi_0 sg13g2_a21oi_1
  oai_0 sg13g2_o21ai_1     buf_0 sg13g2_buf_4
  delay_0 sg13g2_dlygate4sd3_1
  tielo_0 sg13g2_tielo     tielo_1 sg13g2_tielo
  tielo_2 sg13g2_tielo     tielo_3 sg13g2_tielo
  tiehi_0 sg13g2_tiehi
}
set spare_rows {
  {flop_0 tiehi_0 tielo_0}
  {flop_1 tielo_1 tielo_2}
  {mux_0 mux_1 xor_0 buf_0 tielo_3}
  {nand_0 nand_1 nor_0 nor_1 inv_0 inv_1 aoi_0 oai_0 delay_0}
}
# Inputs held low, seven to a tielo, and the flops' resets held high
set spare_low {
  tielo_0 {flop_0/D flop_1/D mux_0/A0 mux_0/A1 mux_0/S mux_1/A0 mux_1/A1}
  tielo_1 {mux_1/S nand_0/A nand_0/B nand_1/A nand_1/B nor_0/A nor_0/B}
  tielo_2 {nor_1/A nor_1/B inv_0/A inv_1/A xor_0/A xor_0/B aoi_0/A1}
  tielo_3 {aoi_0/A2 aoi_0/B1 oai_0/A1 oai_0/A2 oai_0/B1 buf_0/A delay_0/A}
}
set spare_high {tiehi_0 {flop_0/RESET_B flop_1/RESET_B}}

proc ::fcp_spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# CLUSTER SIZE
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set cluster_width 0.0
set cluster_area 0.0
foreach row $spare_rows {
  set width 0.0
  foreach role $row {
    set master [::fcp_spare_master [dict get $::fcp_spare_masters $role]]
    set width [expr {$width + [$master getWidth] / double($dbu)}]
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# REGISTERS, AREA AND FREE ROWS BY QUERY
set registers {}
set cells {}
set cell_area 0.0
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set box [$inst getBBox]
  lappend cells [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {([$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL") || [$master findMTerm GATE_N] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# The stitch puts its lockup latches beside the scan ports and the
# partitions' scan pins after this step, so those places count as
# registers too.
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
}
if {![llength $registers]} {
  error "spares: the level has no registers"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [$block getCoreArea]

set survey_file $::env(RESULTS_DIR)/spare_survey.json
set places_file $::env(RESULTS_DIR)/spare_places.txt
set stream [open $survey_file w]
puts $stream "{\"reach\": $::env(FCP_SPARE_REACH), \"area_share\": $::env(FCP_SPARE_SHARE),"
puts $stream " \"cell_area\": $cell_area, \"cluster_area\": $cluster_area,"
puts $stream " \"cluster_size\": \[$cluster_width, $cluster_height\], \"site\": $site_width, \"row\": $row_height,"
puts $stream " \"core\": \[[expr {[$core xMin] / double($dbu)}], [expr {[$core yMin] / double($dbu)}],\
  [expr {[$core xMax] / double($dbu)}], [expr {[$core yMax] / double($dbu)}]\],"
puts $stream " \"blocked\": \[[join [lmap box $blocked {format {[%s]} [join $box ", "]}] ", "]\],"
puts $stream " \"rows\": \[[join [lmap box $rows {format {[%.3f, %.3f, %.3f, %.3f]} {*}$box}] ", "]\],"
puts $stream " \"cells\": \[[join [lmap box $cells {format {[%.3f, %.3f, %.3f, %.3f]} {*}$box}] ", "]\],"
puts $stream " \"registers\": \[[join [lmap point $registers {format {[%s]} [join $point ", "]}] ", "]\]}"
close $stream
file delete $places_file
exec python3 $::env(FCP_FLOW_DIR)/spare_places.py $survey_file $places_file >@ stdout 2>@ stderr

# NETS THE FLOPS SHARE
proc ::fcp_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no port $name"
  }
  return [$bterm getNet]
}
set clock_net [::fcp_port_net $block clk_core]
set scan_en_net [::fcp_port_net $block scan_en]

# The orientation of the row that starts at y (database units)
proc ::fcp_row_orient {block y} {
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      return [$row getOrient]
    }
  }
  error "spares: no row at y [expr {$y / double([$block getDbUnitsPerMicron])}]"
}

# CLUSTERS
set stream [open $places_file]
set places [split [string trim [read $stream]] \n]
close $stream
set cluster 0
foreach place $places {
  lassign $place x0 y0
  set prefix spare_$cluster
  set y $y0
  foreach row $spare_rows {
    set orient [::fcp_row_orient $block [expr {round($y * $dbu)}]]
    set x $x0
    foreach role $row {
      set master [::fcp_spare_master [dict get $::fcp_spare_masters $role]]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth] / double($dbu)}]
    }
    set y [expr {$y + $row_height}]
  }

  foreach {tie pins} [concat $spare_low $spare_high] {
    set inst [$block findInst ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [$inst findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    foreach pin $pins {
      lassign [split $pin /] role term
      [[$block findInst ${prefix}_$role] findITerm $term] connect $net
    }
  }

  # Until the chains are stitched, a flop shifts its own value, as after
  # the scan swap.
  foreach role {flop_0 flop_1} {
    set inst [$block findInst ${prefix}_$role]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $scan_en_net
    set q_net [odb::dbNet_create $block ${prefix}_${role}_q]
    [$inst findITerm Q] connect $q_net
    [$inst findITerm SCD] connect $q_net
  }
  incr cluster
}
global_connect

# Kept from every repair once wired
for {set index 0} {$index < $cluster} {incr index} {
  foreach {role master} $::fcp_spare_masters {
    if {![string match flop_* $role]} {
      [$block findInst spare_${index}_$role] setDoNotTouch 1
    }
  }
  foreach {tie pins} [concat $spare_low $spare_high] {
    [$block findNet spare_${index}_${tie}_net] setDoNotTouch 1
  }
}
puts [format "spares: %d clusters of %.1f um2, %.1f um2 in all, %.2f%% of %.1f um2 of standard cells" \
  $cluster $cluster_area [expr {$cluster * $cluster_area}] [expr {100.0 * $cluster * $cluster_area / $cell_area}] $cell_area]
