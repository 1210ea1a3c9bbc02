# MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "fcp_top.sdc: unknown mode $mode"
}

# CLOCKS

if {$mode eq "func"} {
  create_clock -name clk_core -period 7.142 [get_ports clk_core]
  # clk_link is clk_core divided by two outside the chip, so its rising
  # edges fall on clk_core rising edges. Paths between them are timed both
  # ways.
  create_clock -name clk_link -period 14.284 -waveform {0 7.142} [get_ports clk_link]
  # The ADC runs up to 200 ppm fast of 20 MHz.
  create_clock -name clk_adc -period 49.99 [get_ports clk_adc]
  create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

  # setup margin, 3% of the nominal periods
  set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.4286 [get_clocks clk_link]
  set_clock_uncertainty -setup 1.5 [get_clocks clk_adc]
  set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
} else {
  # The tester drives one 25 MHz clock into all four pins, so capture times
  # the crossings as ordinary paths.
  foreach clock {clk_core clk_link clk_adc clk_apb} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
  }

  set_clock_uncertainty -setup 1.2 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# WINDOW BETWEEN CLOCK PINS
# The chip may skew any two clock pins by the specification's window, 0.30
# ns at slow, 0.20 ns at typical and 0.15 ns at fast, in each direction. A
# path between two clocks keeps that window on top of its 50 ps of hold
# uncertainty: in func between clk_core and clk_link, the one synchronous
# pair, and in the test modes, where one tester clock reaches every pin
# through the chip's own tree, between any two clocks. The sign-off command
# names the corner's role. A session without one, such as the flow's,
# takes the widest window. The flow may add a margin of its own for the
# difference between its extraction and sign-off's (FCP_WINDOW_MARGIN).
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
if {$mode eq "func"} {
  set window_clocks [get_clocks {clk_core clk_link}]
} else {
  set window_clocks [all_clocks]
}
foreach launch $window_clocks {
  foreach capture $window_clocks {
    if {[get_name $launch] ne [get_name $capture]} {
      set_clock_uncertainty -hold $window_hold -from $launch -to $capture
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

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link clk_adc clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_* adc* coef_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in* scan_en test_mode}]
set_load 0.02 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set adc_ports [get_ports {adc0_* adc1_* adc2_* adc3_*}]
set link_inputs [get_ports coef_ready]
set link_outputs [get_ports {coef_data* coef_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

if {$mode eq "func"} {
  # clk_adc comes with the data from the ADC front end, so the window is
  # taken at the pin, and the falling-edge rank captures it.
  set_input_delay -clock clk_adc -max 22.0 $adc_ports
  set_input_delay -clock clk_adc -min 1.0 $adc_ports

  set link [at_mean_arrival clk_link]
  set_input_delay {*}$link -max 6.4 $link_inputs
  set_input_delay {*}$link -min 0.0 $link_inputs
  set_output_delay {*}$link -max 6.4 $link_outputs
  set_output_delay {*}$link -min 0.0 $link_outputs

  set apb [at_mean_arrival clk_apb]
  set_input_delay {*}$apb -max 9.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max 9.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  set scan_budget 1.43
} else {
  # Every port takes 20% of the test clock. The reset pins are timed too,
  # since they act directly during scan.
  set_input_delay {*}$core -max 8.0 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

  set link [at_mean_arrival clk_link]
  set_input_delay {*}$link -max 8.0 [get_ports rst_link_n]
  set_input_delay {*}$link -min 0.0 [get_ports rst_link_n]
  set_input_delay {*}$link -max 8.0 $link_inputs
  set_input_delay {*}$link -min 0.0 $link_inputs
  set_output_delay {*}$link -max 8.0 $link_outputs
  set_output_delay {*}$link -min 0.0 $link_outputs

  set adc [at_mean_arrival clk_adc]
  set_input_delay {*}$adc -max 8.0 [get_ports rst_adc_n]
  set_input_delay {*}$adc -min 0.0 [get_ports rst_adc_n]
  set_input_delay {*}$adc -max 8.0 $adc_ports
  set_input_delay {*}$adc -min 0.0 $adc_ports

  set apb [at_mean_arrival clk_apb]
  set_input_delay {*}$apb -max 8.0 [get_ports rst_apb_n]
  set_input_delay {*}$apb -min 0.0 [get_ports rst_apb_n]
  set_input_delay {*}$apb -max 8.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set_output_delay {*}$apb -max 8.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs

  set scan_budget 8.0
}

# The chains' ends are timed in every mode, at 20% of clk_core, so a chain
# must end on a clk_core flop or latch.
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# CROSSINGS
# clk_adc and clk_apb are asynchronous to clk_core and to each other. Every
# crossing gets one clk_core period from its launch, so that the bits of a
# held word arrive within one cycle of the faster clock, and no hold check.
# The test modes time them as ordinary paths instead.

if {$mode eq "func"} {
  set reset_pins [get_ports {rst_core_n rst_link_n rst_adc_n rst_apb_n}]
  set reset_synchronizers [get_pins {u_reset_core.stage1*/D u_reset_link.stage1*/D *u_reset_adc*.stage*/RESET_B u_reset_apb.stage*/RESET_B}]
  set synchronized [get_pins *sync*.stage1*/D]
  set apb_request [get_cells u_bridge.held_*]
  set apb_response [get_cells u_bridge.response_*]
  set start_word [get_cells u_marker.start_word_adc*]
  set probe_adc_resets [get_pins u_probe*/rst_adc_n]
  set probe_core_resets [get_pins u_probe*/rst_core_n]

  # The reset pins are asynchronous. rst_core_n and rst_link_n are sampled
  # as data, and rst_adc_n and rst_apb_n clear their synchronizers at once.
  set_max_delay -ignore_clock_latency 7.142 -from $reset_pins -to $reset_synchronizers
  # An asynchronous pin has no hold relation to the clock.
  set_false_path -hold -from $reset_pins -to $reset_synchronizers

  # Synchronizer inputs: the start request and acquisition levels into
  # clk_adc, the served level and mismatch toggle into clk_core, the APB
  # request and acknowledge, and the reset levels of the other domains.
  set_max_delay -ignore_clock_latency 7.142 -to $synchronized
  # They sample an asynchronous source, so hold has no meaning there.
  set_false_path -hold -to $synchronized

  # The APB address and data are written before the request rises and are
  # read only after the request has passed its synchronizer.
  set_max_delay -ignore_clock_latency 7.142 -from $apb_request -to [get_clocks clk_core]
  # They are held while they are read.
  set_false_path -hold -from $apb_request -to [get_clocks clk_core]

  # The response is written before the acknowledge rises and is read only
  # after the acknowledge has passed its synchronizer.
  set_max_delay -ignore_clock_latency 7.142 -from $apb_response -to [get_clocks clk_apb]
  # It is held while it is read.
  set_false_path -hold -from $apb_response -to [get_clocks clk_apb]

  # The start word index is written as the request is served, and it is
  # read only after the served level has passed its synchronizer.
  set_max_delay -ignore_clock_latency 7.142 -from $start_word -to [get_clocks clk_core]
  # It is held while it is read.
  set_false_path -hold -from $start_word -to [get_clocks clk_core]

  # Each partition takes the ADC reset into clk_core through its own
  # synchronizer. The partition cuts hold there itself, so its views
  # carry only the setup side.
  set_max_delay -ignore_clock_latency 7.142 -through $probe_adc_resets -to [get_clocks clk_core]
  # The core reset enters the partitions' clk_adc side the same way.
  set_max_delay -ignore_clock_latency 7.142 -through $probe_core_resets -to [get_clocks clk_adc]

  # Where a scan chain changes between asynchronous clocks, it passes a
  # lockup latch of the launching clock: clk_core into the ADC ranks, then
  # clk_adc into clk_apb and clk_apb into clk_link. With scan_en at 0 the
  # hop carries no data, but the timer still checks it at whatever pair of
  # edges comes nearest (4 ps apart for clk_apb into clk_link). It gets one
  # clk_core period like the other crossings. The latches exist only once
  # the chains are stitched.
  foreach {launch capture} {clk_core clk_adc clk_adc clk_apb clk_apb clk_link} {
    set lockups [all_registers -level_sensitive -clock $launch]
    if {[llength $lockups]} {
      set_max_delay -ignore_clock_latency 7.142 -from $lockups -to [get_clocks $capture]
      # A hop that carries no data has no hold relation.
      set_false_path -hold -from $lockups -to [get_clocks $capture]
    }
  }
}
