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
# A tile's chain input feeds the first flop of that chain, clocked by its
# group's gate through the tile's own tree, so its budget counts from the
# group gate's output at both ends: the window that the wire and the hold
# buffers must fit is then the same at every corner. Counted from the mean
# of the top's registers (about 400 ps later at SS than the gate), the
# maximum left routed top-31 -487.0 ps at SS on scan_in into the tiles once
# their minimum, which shift needs from the gate, had been repaired at FF.
# In shift mode the chain's earliest change counts from the gate as well
# (routed top-28: hold -302.5 ps at SS on scan_in into the tiles while the
# flow timed them from the top's registers).
# Chain c of tile t is bit 4t+c and shifts with group t mod 4.
set top_scan [get_ports [list scan_en "scan_in\[32\]" "scan_in\[33\]" "scan_in\[34\]"]]
set_input_delay {*}$outside -max 470.5 $top_scan
set_input_delay {*}$outside -min 0 $top_scan
for {set bit 0} {$bit < 32} {incr bit} {
  set gate "u_clock_root.g_gate?[expr {($bit / 4) % 4}]?.u_gate.u_icg/GCLK"
  set_input_delay -clock clk -reference_pin [get_pins $gate] -max 470.5 [get_ports "scan_in\[$bit\]"]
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
