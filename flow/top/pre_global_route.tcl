source $::env(FCP_FLOW_DIR)/hooks/pre_global_route.tcl

# The columns beside the SRAMs carry the fit region's north-south traffic,
# and the south spine every bus to u_probe2 and u_probe3. Both overflowed
# with the partition's reserve. In release 2.0, with 38 spine rows, two
# gcells at u_probe1's south-east corner stayed a track over on Metal2 and
# Metal3 through every reroute (run 027), while Metal3 is 24% used, so it
# keeps no reserve either. Then single Metal2 gcells in the spine and at
# the fit region's edges stayed a track over at reserves of 20%, 15% and 5%
# (runs 028 to 031), each with free tracks left in it and Metal2 10% used,
# so Metal2 keeps no reserve at the top either.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# ANTENNA DIODES AT THE PARTITIONS
# The router sees a partition only through the antenna areas in its
# abstract, which the GDS may not bear out, so each net across a partition's
# edge gets a diode on both sides: beside each partition input and beside
# each gate that a partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "partition antennas: no cell sg13g2_antennanp"
}

proc ::fcp_partition_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcp_probe"} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "partition antennas: no fcp_probe instance"
}

set inputs 0
set gates 0
foreach partition $partitions {
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's edge
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= [$outline yMin]} {
        set y [expr {[$outline yMin] - 5 * $dbu}]
      } elseif {$y >= [$outline yMax]} {
        set y [expr {[$outline yMax] + 2 * $dbu}]
      }
      ::fcp_partition_diode $block $diode_master partition_antenna_[incr inputs] $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        ::fcp_partition_diode $block $diode_master partition_gate_antenna_[incr gates] $net {*}[$gate getLocation]
      }
    }
  }
}
puts "partition antennas: $inputs beside partition inputs, $gates beside gates driven by partitions"

global_connect
detailed_placement
check_placement -verbose
