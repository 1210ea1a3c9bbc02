# LIBRARIES BY CORNER
# The libraries are read without corners, and every scene names its own
# (flow/scenes.tcl), so that func, too, gets a mode a corner with its own
# window between clock pins.
set sram_dir $::env(SRAM_DIR)
set corner_libs {}
foreach {corner cells sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib]
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libs $corner $files
}

# DESIGN
read_db $::env(FCP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# MODES
source $::env(FCP_FLOW_DIR)/scenes.tcl
::fcp_define_scenes $corner_libs $::env(FCP_SDC) 1

set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing

# Worst setup and hold slack of each scene over all path groups
proc ::eco_worst {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1 -endpoint_path_count 1 -digits 3]
  set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} {
    error "eco: no $delay paths in scene $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc ::eco_report {title} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "eco %-8s %-15s setup %7.3f hold %7.3f" $title $name \
      [::eco_worst $name max] [::eco_worst $name min]]
  }
}
::eco_report before

# TIMING REPAIR
# The flow's repair before routing loads the functional constraints alone,
# in which the crossings have no hold check. The test modes' hold, with the
# clock-pin window between the two clocks, is repaired here on the
# extracted wires in all nine scenes at once.
remove_fillers
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
repair_routed_timing -skip_design -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_args $::env(FCP_HOLD_ARGS) -extract_args $extract_args -route_args $route_args
extract_parasitics {*}$extract_args -for_timing
::eco_report repaired

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set faults [check_wiring]
if {$faults} {
  error "eco: $faults wiring faults after routing"
}
write_db $::env(FCP_ECO_DB)
