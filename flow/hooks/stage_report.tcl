# Slack at each corner, size, and each clock's insertion delay and skew
# after the tree, into the flow's reports folder. Arrivals are the mean of
# early and late at the clock pins of registers and latches. SRAM clock
# pins are listed apart.
# report_checks gives the worst path of each path group.
proc ::fcp_worst_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -digits 3]
  set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set slack}]
  if {![llength $slacks]} {
    return "none"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc ::fcp_report_stage {stage} {
  set report $::env(REPORTS_DIR)/fcp_$stage.rpt
  set stream [open $report w]
  puts $stream "stage $stage"

  # SIZE
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $stream "cells $cells"
  puts $stream "buffers_and_inverters $buffers"
  puts $stream [format "cell_area_um2 %.0f" [expr {$area / $dbu / $dbu}]]

  # SLACK
  puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $stream "setup_wns_${corner}_ns [::fcp_worst_slack $corner max]"
    puts $stream "hold_wns_${corner}_ns [::fcp_worst_slack $corner min]"
  }

  # CLOCKS
  # Sinks on the falling edge (flops behind a clock inverter) get a row of
  # their own, timed from that edge. Hardened blocks' clock pins are listed
  # apart like the SRAMs', without the insertion inside the block.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $stream [format "%-14s %-6s %6s %9s %9s %9s %9s  %s" clock corner sinks mean_ns min_ns max_ns skew_ns \
      "sram_ns block_ns"]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
        set times [dict create rise {} fall {}]
        set srams {}
        set blocks {}
        set unread 0
        foreach pin [all_registers -clock $name -clock_pins] {
          with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
          if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            set edge rise
            set time [expr {($early + $late) / 2}]
          } elseif {[regexp "\\($name v\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            set edge fall
            set time [expr {($early + $late) / 2 - $fall_edge}]
          } else {
            incr unread
            continue
          }
          set cell [[[$pin instance] cell] name]
          if {[string match RM_IHPSG13_* $cell]} {
            lappend srams [format %.3f $time]
          } elseif {[[[ord::get_db] findMaster $cell] isBlock]} {
            lappend blocks [format %.3f $time]
          } else {
            dict lappend times $edge $time
          }
        }
        foreach edge {rise fall} {
          set row [expr {$edge eq "rise" ? $name : "$name fall"}]
          set edge_times [dict get $times $edge]
          if {![llength $edge_times]} {
            if {$edge eq "rise"} {
              puts $stream [format "%-14s %-6s no propagated arrivals" $row $corner]
            }
            continue
          }
          set mean [expr {[tcl::mathop::+ {*}$edge_times] / [llength $edge_times]}]
          set least [tcl::mathfunc::min {*}$edge_times]
          set most [tcl::mathfunc::max {*}$edge_times]
          puts $stream [format "%-14s %-6s %6d %9.3f %9.3f %9.3f %9.3f  %s %s" $row $corner [llength $edge_times] \
            $mean $least $most [expr {$most - $least}] [join $srams ,] [join $blocks ,]]
        }
        if {$unread} {
          puts $stream [format "%-14s %-6s %d clock pins without a propagated arrival" $name $corner $unread]
        }
      }
    }
  }
  close $stream

  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -digits 3 >> $report
  }
  puts "stage report: $report"
}
