# BALANCE BELOW THE TRUNKS
# The tree builder worked only below the trunks' tap nets, with no tree
# waiting for another, so each tap's tree ends at its own depth. The groups
# are balanced here on placement estimates (flow/top/clock_balance.tcl),
# and again in the routed ECO.
# The tree builder can leave a tap with one load over the fanout limit of
# 8 (nine leaf buffers on the u_probe3 rank's tap in one run). Such a tap
# drives two buffers instead, each taking the loads on its side.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {![string match clock_branch_*_net [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins [lmap load $part {get_pins "[[lindex $load 1] getName]/[lindex $load 2]"}]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
  }
  puts "clock fanout: [$net getName] had [llength $loads] loads, split in two"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::fcp_parasitics -placement
set ::fcp_balance_lead 0.12
source $::env(FCP_LEVEL_DIR)/clock_balance.tcl
::fcp_balance_clocks tree
global_connect
detailed_placement

source $::env(FCP_FLOW_DIR)/hooks/hold_args.tcl
source $::env(FCP_FLOW_DIR)/hooks/post_cts.tcl

# TEST-MODE HOLD
# In shift and capture the reset pins act directly, the lockup latches hand
# on to the falling-edge ranks at the same edge, and paths between two
# clocks keep the window between clock pins. None of this is timed in
# functional mode, the only one that the flow's own repair above loads.
# Each test mode therefore gets a scene a corner, read under that corner's
# role, so that each corner is held to its own window (0.30, 0.20 and 0.15
# ns at slow, typical and fast) and not to the slow window at both. Hold is
# repaired in all scenes at once with one margin over the window, for the
# difference between placement estimates and extracted wires; the routed
# ECO repairs again on extracted wires. Hold repair leaves removal alone: a
# reset pin that misses it gets a delay cell of its own.
set test_hold_margin 0.05
source $::env(FCP_FLOW_DIR)/scenes.tcl
set test_scenes [::fcp_define_scenes [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] \
  $::env(FCP_SDC)]
estimate_parasitics -placement
repair_timing -hold -hold_margin $test_hold_margin {*}$::env(FCP_HOLD_ARGS) -verbose

set delay_master sg13g2_dlygate4sd1_1
set delayed 0
set removal_pins {}
foreach scene $test_scenes {
  with_output_to_variable text [list report_checks -path_delay min -path_group asynchronous -format end \
    -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]
  lappend removal_pins {*}[regexp -all -inline {\S+/RESET_B} $text]
}
foreach pin_name [lsort -unique $removal_pins] {
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pin_name] \
    -buffer_name removal_delay_[incr delayed] -net_name removal_delay_net_$delayed
}
puts "test-mode hold: $delayed reset pins behind a delay cell"
detailed_placement
check_placement -verbose
