read_db $::env(FCP_DB)
write_verilog $::env(FCP_NETLIST)

# COPY WITHOUT SCAN OUTPUTS
# The reference of the equivalence check has no scan_out, which the chains
# will drive once they are stitched. The copy keeps the nets and their
# drivers as internal wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PARTITION SCAN INPUTS
# At the top the chains drive each partition's scan_in from a lockup latch,
# where the RTL ties it low. The partition's own proof holds scan_en at 0,
# under which it reads no scan_in, so the copy ties them low again and the
# partitions are compared at their other pins.
if {[info exists ::env(FCP_TIE_BLOCK_SCAN)]} {
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set tied 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm "scan_in\[0\]"] eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} {
        continue
      }
      $iterm disconnect
      set tie [odb::dbInst_create $block $tie_master equiv_tie_[incr tied]]
      set net [odb::dbNet_create $block equiv_tie_net_$tied]
      [$tie findITerm L_LO] connect $net
      $iterm connect $net
    }
  }
  puts "partition scan inputs tied low: $tied"
}
write_verilog $::env(FCP_CHECK_NETLIST)
