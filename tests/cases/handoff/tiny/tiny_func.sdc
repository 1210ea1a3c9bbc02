###############################################################################
# Created by write_sdc
###############################################################################
current_design tiny
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_a -period 7.1420 [get_ports {clk_a}]
set_clock_uncertainty -setup 0.2143 clk_a
set_clock_uncertainty -hold 0.0500 clk_a
set_propagated_clock [get_clocks {clk_a}]
create_clock -name clk_b -period 20.0000 [get_ports {clk_b}]
set_clock_uncertainty -setup 0.6000 clk_b
set_clock_uncertainty -hold 0.0500 clk_b
set_propagated_clock [get_clocks {clk_b}]
set_input_delay 0.0000 -clock [get_clocks {clk_a}] -min -add_delay -reference_pin [get_pins {u_core.count[0]$_DFF_PN0_/CLK}] [get_ports {din[0]}]
set_input_delay 2.0000 -clock [get_clocks {clk_a}] -max -add_delay -reference_pin [get_pins {u_core.count[0]$_DFF_PN0_/CLK}] [get_ports {din[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_a}] -min -add_delay -reference_pin [get_pins {u_core.count[0]$_DFF_PN0_/CLK}] [get_ports {din[1]}]
set_input_delay 2.0000 -clock [get_clocks {clk_a}] -max -add_delay -reference_pin [get_pins {u_core.count[0]$_DFF_PN0_/CLK}] [get_ports {din[1]}]
set_input_delay 1.0000 -clock [get_clocks {clk_b}] -add_delay [get_ports {din[2]}]
set_input_delay 1.0000 -clock [get_clocks {clk_b}] -add_delay [get_ports {din[3]}]
set_input_delay 1.0000 -clock [get_clocks {clk_a}] -add_delay [get_ports {rst_n}]
set_input_delay 1.0000 -clock [get_clocks {clk_a}] -add_delay [get_ports {scan_en}]
set_input_delay 1.0000 -clock [get_clocks {clk_a}] -add_delay [get_ports {scan_in}]
set_input_delay 1.0000 -clock [get_clocks {clk_a}] -add_delay [get_ports {test_mode}]
set_output_delay 1.5000 -clock [get_clocks {clk_b}] -add_delay -reference_pin [get_pins {u_sync.stage2$_DFF_PN0_/CLK}] [get_ports {dout[0]}]
set_output_delay 1.5000 -clock [get_clocks {clk_b}] -add_delay -reference_pin [get_pins {u_sync.stage2$_DFF_PN0_/CLK}] [get_ports {dout[1]}]
set_output_delay 1.5000 -clock [get_clocks {clk_b}] -add_delay -reference_pin [get_pins {u_sync.stage2$_DFF_PN0_/CLK}] [get_ports {scan_out}]
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_core.count[1]$_DFF_PN0_}]\
    -to [list [get_pins {u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_sync.stage2$_DFF_PN0_/D}]] 7.1420
set_false_path -hold\
    -from [get_cells {u_core.count[1]$_DFF_PN0_}]\
    -to [list [get_pins {u_sync.stage1$_DFF_PN0_/D}]\
           [get_pins {u_sync.stage2$_DFF_PN0_/D}]]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {dout[0]}]
set_load -pin_load 0.0200 [get_ports {dout[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din[1]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
###############################################################################
# Design Rules
###############################################################################
