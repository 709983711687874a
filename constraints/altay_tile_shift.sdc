# altay_tile, shift mode

# The clk port carries the group's shift clock, clk divided by four and high
# for one core half period.
create_clock -name shift_clk -period 3764 -waveform {0 470.5} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {tx_* rx_credit* req_* bus_out* credit_out* drop* idle}]
set_load 10 [get_ports scan_out*]

set outside [at_mean_arrival shift_clk]

# link receive and transmit
set_input_delay {*}$outside -max 420 [get_ports {rx_valid* rx_vc* rx_head* rx_tail* rx_data* tx_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid* rx_vc* rx_head* rx_tail* rx_data* tx_credit*}]
set_output_delay {*}$outside -max 420 [get_ports {tx_valid* tx_vc* tx_head* tx_tail* tx_data* rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid* tx_vc* tx_head* tx_tail* tx_data* rx_credit*}]

# spine buses
set_input_delay {*}$outside -max 480 [get_ports bus_in*]
set_input_delay {*}$outside -min 0 [get_ports bus_in*]
set_output_delay {*}$outside -max 150 [get_ports bus_out*]
set_output_delay {*}$outside -min 0 [get_ports bus_out*]

# allocator, configuration and clock root, registered at both ends. The
# inputs get 50 ps more of the cycle than the outputs, to hold their edge
# registers. Their minimum is the top register's clock to output at FF.
set registered_inputs [get_ports {grant_valid* grant_vc* sel_valid* sel_input* sel_vc* congested* link_enable*}]
set registered_outputs [get_ports {req_valid* req_vc* req_head* req_tail* req_route* req_class* credit_out* drop*}]
set_input_delay {*}$outside -max 613 $registered_inputs
set_input_delay {*}$outside -min 20 $registered_inputs
set_output_delay {*}$outside -max 663 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# idle, a wide AND of the tile's state, registered at the clock root
set_output_delay {*}$outside -max 500 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# reset, position and port enables, registered beside the tile at the top
set_input_delay {*}$outside -max 300 [get_ports {rst_n node_x* node_y* port_enable* tile_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n node_x* node_y* port_enable* tile_id*}]

# scan chains at half the clock period
set_input_delay {*}$outside -max 1882 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1882 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable
# The internal scan enable is left free here, so that its change at the
# start and end of shift is timed. It changes only at a clk edge that starts
# 4 shut cycles, one period of shift_clk, so the single-cycle check is the
# multicycle of 4 clk cycles, with the hold check at the launch edge, where
# the tiles of group 3 take their last shift edge. The budget is the one
# of the flow SDC and the timing views.
set_input_delay {*}$outside -max 350 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
