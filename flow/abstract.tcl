# Timing view of a level at one corner, and its LEF. Each corner is
# written in a session of its own: with several corners loaded the fast
# view took the slow clock-to-output and hid hold misses at the top. A
# routed partition is timed on its extracted parasitics with its tree, a
# placed one on placement estimates.
foreach library $::env(FCP_LIBS) {
  read_liberty $library
}
read_db $::env(FCP_DB)
read_sdc $::env(FCP_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FCP_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(FCP_SPEF)
} else {
  estimate_parasitics -placement
}

# The model would carry the clock ports' source latency into every arc.
set_clock_latency -source 0 [all_clocks]

set corner $::env(FCP_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(FCP_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FCP_VIEWS)/$design.lef
}
