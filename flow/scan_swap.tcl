# SCAN TWINS
# Every flop becomes the mux-D twin of its own master (sg13g2_dfrbpq_1 to
# sg13g2_sdfrbpq_1, sg13g2_dfrbp_1 to sg13g2_sdfrbp_1). The kit has no
# falling-edge flop, so the falling-edge ranks are these same masters behind
# a clock inverter and take the same twins. This must run before the power
# grid is built, where the swap is known to crash the flow on this kit.
#
# Until the chains are stitched, SCE is driven by scan_en and SCD by the
# flop's own Q, so that a flop shifts its own value.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en [$scan_en_term getNet]

proc twin_of {master} {
  set name [$master getName]
  if {![regsub {^sg13g2_(df)} $name {sg13g2_s\1} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return ""
    }
  }
  return $twin
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm SCE] ne "NULL"} {
    continue
  }
  lappend flops $inst
}

# SWAP
# Each twin is a new instance, which drops the exceptions that name its flop.
# The twin takes the flop's name, and the constraints are read again below.
puts "scan swap: begin"
set counts [dict create]
foreach inst $flops {
  set master [$inst getMaster]
  set twin [twin_of $master]
  if {$twin eq ""} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm Q] connect $q_net
    dict set nets Q $q_net
  }
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  dict incr counts "[$master getName] -> [$twin getName]"
}

read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# The revision field's tie cells leave dont_touch until they are placed
# (flow/hooks/pre_floorplan.tcl); their nets stay kept.
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.u_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
puts "scan swap: end, constraints read again"

dict for {pair count} $counts {
  puts "scan swap: $count x $pair"
}
puts "scan swap: [llength $flops] flops in all"
