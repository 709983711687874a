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
# repair in the flow. Sign-off's modes hold them.

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {tx_valid* tx_vc* tx_head* tx_tail* tx_data* rx_credit*}]
set_load 10 [get_ports {scan_out* scan_phase test_tdo}]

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
set_input_delay {*}$outside -min 0 [get_ports [list scan_en "scan_in\[32\]" "scan_in\[33\]" "scan_in\[34\]"]]
# A tile's chain input shifts on its group's clock, whose registers lie inside
# the tile, so in shift mode its earliest change counts from the group gate's
# output and not from the mean of the top's registers (routed top-28: hold
# -302.5 ps at SS on scan_in into the tiles, which the flow did not see while
# it timed them from the top's registers). Chain c of tile t is bit 4t+c and
# shifts with group t mod 4. The maximum stays at the functional budget
# from the mean of the registers, which sign-off holds to at least 470.5 ps;
# the window between the two is about 870 ps of the 941 ps period at SS
# (routed top-31: -487.0 ps of setup on these inputs in func once their hold
# chains were routed). The gate pins are named with one-character wildcards
# for the brackets, which also match the netlist's escaped names.
for {set bit 0} {$bit < 32} {incr bit} {
  set gate "u_clock_root.g_gate?[expr {($bit / 4) % 4}]?.u_gate.u_icg/GCLK"
  set_input_delay -clock clk -reference_pin [get_pins $gate] -min 0 [get_ports "scan_in\[$bit\]"]
}
set_output_delay {*}$outside -max 470.5 [get_ports {scan_out* scan_phase}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* scan_phase}]

# test control ports on test_clk
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 10000 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_input_delay {*}$test_outside -min 0 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_output_delay {*}$test_outside -max 10000 [get_ports test_tdo]
set_output_delay {*}$test_outside -min 0 [get_ports test_tdo]
