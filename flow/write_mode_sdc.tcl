# Constraints of one mode for the hand-off, with the port budgets resolved
# on the routed tree at the corner of the libraries given, whose clock-pin
# window follows the corner's role. Each is written in a session of its own, since the
# constraints branch on the mode and the role when they are read.
foreach library $::env(FCP_LIBS) {
  read_liberty $library
}
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FCP_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FCP_MODE)
read_sdc $::env(FCP_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(FCP_MODE_SDC)
