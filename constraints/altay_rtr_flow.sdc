# altay_rtr, for placement and repair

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

# The mode pins are left free here, without case analysis, so that the
# internal scan enable gets its buffer tree and the shift paths get hold
# repair in the flow. Sign-off's modes hold them, except the shift flag in
# shift mode.

# internal scan enable
# The enable changes only at a clk edge that starts 4 cycles with every
# root gate shut, whether the shift flag or test_mode moves it, so its
# paths get 4 clk cycles for setup. The hold check stays at the launch
# edge, which is group 3's last shift edge when shift ends, and the tiles'
# registers are clocked after the root.
set internal_scan_enable [get_nets internal_scan_enable]
set_multicycle_path -setup 4 -through $internal_scan_enable
set_multicycle_path -hold 3 -through $internal_scan_enable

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
# The tiles' chain inputs count from the mean clock arrival at both ends,
# as the functional SDCs and flat timing count them. Counting their minimum
# from the group gates instead (commit c2117dd, for the shift hold that
# sign-off reads on the tile's views from the shift clocks' own edges)
# moved their maximum there too, since OpenSTA keeps one reference pin for
# a port's delays on one clock edge, with or without -add_delay: the flow
# then saw 48.9 ps of setup where the functional SDC reads -458.3 ps
# (scan_in[26] on routed top-31), and its hold chains broke the locked
# 470.5 ps budget. The two cannot both be met on the views (run record
# Sign-off of top-31 and the port budgets it asked for).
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
