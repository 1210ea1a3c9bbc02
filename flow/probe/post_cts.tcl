# RING POINTER HOLD IN THE TEST MODES
# In shift and capture one test clock drives both clock pins, so the ring's
# Gray pointers into their clk_core synchronizers are timed for hold. At
# 277 rows the clk_adc tree ends about 0.4 ns before the clk_core tree at
# slow, and sign-off found those paths 0.02 to 0.06 ns short at typical and
# fast. The flow's repair cannot see them: it loads only the functional
# constraints, which free every crossing from hold. Each synchronizer input
# therefore gets one sg13g2_dlygate4sd3_1 (about 0.24 ns at fast, 0.54 ns at
# slow). In func the paths are crossings under a maximum delay of a
# clk_core period, which the cell does not come near.
set pointer_pins [get_pins -quiet {u_ring.g_pointer_sync*stage1*/D}]
if {![llength $pointer_pins]} {
  error "pointer hold: no pointer synchronizer input found"
}
# The ADC reset's synchronizer into clk_core is the same kind of crossing
# from the rst_adc_n pin: with less hold padding before routing (release
# 2.2) the routed ECO left it 0.005 ns over its window at fast in shift.
set reset_pins [get_pins -quiet {u_ring.u_adc_reset_sync.stage1*/D}]
if {[llength $reset_pins] != 1} {
  error "pointer hold: [llength $reset_pins] ADC reset synchronizer inputs found, not 1"
}
lappend pointer_pins {*}$reset_pins
set delayed 0
foreach pin $pointer_pins {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [get_full_name $pin]] \
    -buffer_name pointer_hold_[incr delayed] -net_name pointer_hold_net_$delayed
}

# Setup repair would take the cells out again, as they do nothing for it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match pointer_hold_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "pointer hold: $delayed synchronizer inputs behind a delay cell"
detailed_placement

source $::env(FCP_FLOW_DIR)/hooks/hold_args.tcl
source $::env(FCP_FLOW_DIR)/hooks/post_cts.tcl
