# altay_rtr, functional mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test_clk
create_clock -name test_clk -period 20000 [get_ports test_clk]
set_clock_uncertainty -setup 28 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# The control register crosses into clk only through the synchronizers in
# test_control. The bound of one clk period keeps the bits that change
# together within one cycle of each other at the second stage.
set_max_delay -ignore_clock_latency 941 -from [get_clocks test_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk]

# mode
# scan_en and test_mode are low. The internal scan enable is the AND of the
# sequencer's shift flag and the synchronized test_mode, both register
# outputs, so holding those two registers fixes it for every scan flop and
# gate below the root. The flops have only an inverted output, so the pins
# carry the inverse of the value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {test_mode$_DFF_P_/QN}]
set_case_analysis 1 [get_pins {u_clock_root.shifting$_DFF_P_/QN}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {tx_valid* tx_vc* tx_head* tx_tail* tx_data* rx_credit*}]
set_load 10 [get_ports {scan_out* scan_phase test_tdo}]

# Slew limit of every pin: the cell libraries' default of 320 ps. The tiles'
# views carry no limit of their own, so without this one the top's nets into
# the tiles were left unbuffered (a bus register's bit reached the farthest
# tile's bus_in with 2.7 ns of slew at SS on the placed top).
set_max_transition 320 [current_design]

# link ports
set outside [at_mean_arrival clk]
set link_inputs [get_ports {rx_valid* rx_vc* rx_head* rx_tail* rx_data* tx_credit*}]
set link_outputs [get_ports {tx_valid* tx_vc* tx_head* tx_tail* tx_data* rx_credit*}]
set_input_delay {*}$outside -max 380 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 380 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset and position straps
set core_inputs [get_ports {rst_n node_x* node_y*}]
set_input_delay {*}$outside -max 380 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# scan ports on clk
set_input_delay {*}$outside -max 470.5 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470.5 [get_ports {scan_out* scan_phase}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* scan_phase}]

# test control ports on test_clk
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 10000 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_input_delay {*}$test_outside -min 0 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_output_delay {*}$test_outside -max 10000 [get_ports test_tdo]
set_output_delay {*}$test_outside -min 0 [get_ports test_tdo]
