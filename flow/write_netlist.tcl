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
write_verilog $::env(FCP_CHECK_NETLIST)
