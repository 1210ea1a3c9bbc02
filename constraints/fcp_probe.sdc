# MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "fcp_probe.sdc: unknown mode $mode"
}

# CLOCKS

if {$mode eq "func"} {
  create_clock -name clk_core -period 7.142 [get_ports clk_core]
  # The ADC runs up to 200 ppm fast of 20 MHz.
  create_clock -name clk_adc -period 49.99 [get_ports clk_adc]

  # setup margin, 3% of the nominal periods
  set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
  set_clock_uncertainty -setup 1.5 [get_clocks clk_adc]
} else {
  # The tester drives one 25 MHz clock into both pins, so capture times the
  # crossings as ordinary paths.
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  create_clock -name clk_adc -period 40.0 [get_ports clk_adc]

  set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_adc}]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc}]

# WINDOW BETWEEN CLOCK PINS
# In the test modes one tester clock reaches every clock pin through the
# chip's own tree, so a path between two different clocks keeps the
# specification's window between the pins on top of its 50 ps of hold
# uncertainty: 0.30 ns at slow, 0.20 ns at typical and 0.15 ns at fast, in
# each direction. The sign-off command names the corner's role. A session
# without one, such as the flow's, takes the widest window. The flow may
# add a margin of its own for the difference between its extraction and
# sign-off's (FCP_WINDOW_MARGIN).
if {$mode ne "func"} {
  set window_role slow
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set window_role $::env(SIGNOFF_ROLE)
  }
  set windows {slow 0.30 typical 0.20 fast 0.15}
  if {![dict exists $windows $window_role]} {
    error "unknown corner role $window_role"
  }
  set window_margin 0.0
  if {[info exists ::env(FCP_WINDOW_MARGIN)]} {
    set window_margin $::env(FCP_WINDOW_MARGIN)
  }
  set window_hold [expr {0.05 + [dict get $windows $window_role] + $window_margin}]
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_name $launch] ne [get_name $capture]} {
        set_clock_uncertainty -hold $window_hold -from $launch -to $capture
      }
    }
  }
}

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS

if {$mode eq "func"} {
  # Scan and the reset bypass are off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
  # The scan flops take their functional input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The reset pins clear their domains directly during scan.
  set_case_analysis 1 [get_ports test_mode]
  # Shift moves the chains and capture takes the functional inputs.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_adc}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_* adc_* prd_* cfg_* scan_in* scan_en test_mode}]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Core ports run between a flop here and a top flop up to 2 mm away, in one
# clk_core cycle. The top keeps 4.3 ns of it for the wire, and the partition
# 2.84 ns for its clock-to-output or its path to the first flop. The ADC
# inputs leave the top's falling-edge rank half a clk_adc cycle before they
# are written here. The top keeps 10 ns of that half cycle.

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n prd_* cfg_*}]
set core_outputs [get_ports {phs_* sts_*}]
set_input_delay {*}$core -max 4.3 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4.3 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set adc [at_mean_arrival clk_adc]
set_input_delay {*}$adc -clock_fall -max 10.0 [get_ports adc_*]
set_input_delay {*}$adc -clock_fall -min 0.0 [get_ports adc_*]

# rst_adc_n also crosses into clk_core, so it keeps to the core budget.
set_input_delay {*}$adc -max 4.3 [get_ports rst_adc_n]
set_input_delay {*}$adc -min 0.0 [get_ports rst_adc_n]

# The chains' ends are timed in every mode, so a chain must end on a
# clk_core flop or latch.
set_input_delay {*}$core -max 4.3 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# CROSSINGS
# Every crossing between clk_adc and clk_core gets one clk_core period from
# its launch, so that the bits of a Gray pointer or a held word arrive
# within one cycle of the faster clock, and no hold check. The test modes
# time them as ordinary paths instead.

if {$mode eq "func"} {
  set synchronized [get_pins *sync*.stage1*/D]
  set write_reset [get_pins u_ring.u_write_reset.stage*/RESET_B]
  set start_address [get_cells u_ring.start_address*]

  # Synchronizer inputs: the write pointer in Gray code, the start toggle
  # and the ADC reset level.
  set_max_delay -ignore_clock_latency 7.142 -to $synchronized
  # They sample an asynchronous source, so hold has no meaning there.
  set_false_path -hold -to $synchronized

  # The core reset clears the write side through its own synchronizer.
  set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_core_n] -to $write_reset
  # The core reset is asynchronous to clk_adc.
  set_false_path -hold -from [get_ports rst_core_n] -to $write_reset

  # The start address is written before the start toggle flips, and it is
  # read only after the toggle has passed its synchronizer.
  set_max_delay -ignore_clock_latency 7.142 -from $start_address -to [get_clocks clk_core]
  # It is held while it is read.
  set_false_path -hold -from $start_address -to [get_clocks clk_core]

  # Where a scan chain changes clock, it passes a lockup latch of the
  # launching clock: clk_core into the ADC side's flops and clk_adc back.
  # With scan_en at 0 the hop carries no data, but the timer still checks
  # it at whatever pair of edges comes nearest (3.2 ns apart for clk_core
  # into clk_adc). It gets one clk_core period like the other crossings.
  # The latches exist only once the chains are stitched.
  foreach {launch capture} {clk_core clk_adc clk_adc clk_core} {
    set lockups [all_registers -level_sensitive -clock $launch]
    if {[llength $lockups]} {
      set_max_delay -ignore_clock_latency 7.142 -from $lockups -to [get_clocks $capture]
      # A hop that carries no data has no hold relation.
      set_false_path -hold -from $lockups -to [get_clocks $capture]
    }
  }
}
