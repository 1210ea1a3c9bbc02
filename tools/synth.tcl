# Synthesis of one level, driven by the SYNTH_* variables that tools/flow.mk exports

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty [env_list SYNTH_LIBS]
read_lef [env_list SYNTH_LEFS]

# Scan twins are put in by the flow after the floorplan, and the platform's
# own bars (clock gates, sighold, dfrbp_2) hold here too.
set_dont_use [env_list SYNTH_DONT_USE]

# REGISTERS
# Every register of the RTL must stay under its own name and polarity, or the
# sign-off's register check and the equivalence proof cannot pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set rtl_options {}
foreach param [env_list SYNTH_PARAMS] {
  lappend rtl_options -parameter $param
}
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options [env_list SYNTH_SOURCES]

# The constraints may source the sign-off's clock helpers.
set sdc_options {}
foreach folder [env_list SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
