# altay_rtr, shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift clocks
# The ring opens group gate g in ring position g, so group g sees one clk
# edge in four, one core cycle after group g-1. The top's gate opens with
# group 0.
foreach group {0 1 2 3} {
  set first [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group -source [get_ports clk] -master_clock clk \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins "u_clock_root.g_gate?$group?.u_gate.u_icg/GCLK"]
}
create_generated_clock -name shift_clk0_top -source [get_ports clk] -master_clock clk \
  -edges {1 2 9} [get_pins {u_clock_root.u_top_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 28 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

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
# scan_en and test_mode are high. test_mode is a register output, and the
# flops have only an inverted output, so its pin carries the inverse of the
# value. The sequencer's shift flag stays free, so that the internal scan
# enable (the AND of the two) follows it and its changes are timed below.
# The scan flops' D and SI checks do not depend on SE, so no path is lost
# by leaving it free, and the gates below the root pass their clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins {test_mode$_DFF_P_/QN}]

# internal scan enable
# The shift flag changes only at a clk edge that starts 4 cycles in which
# every root gate is shut (clock root, assertion scan_enable_gates_shut,
# proved by make prove-scan-enable), so its paths to the scan flops' SE pins, the
# tiles' scan_en pins and the test enables of the gates below the root get
# 4 clk cycles for setup. The multipliers count cycles of clk, the launch
# clock, and not of the shift clocks that capture. The hold check stays at
# the launch edge, since the flag falls at the edge that is group 3's last
# shift edge, and the tiles' registers are clocked after the root. A test
# reset also drops the enable, through test_mode, which is held here and
# not timed, because the core state is undefined after it and a core reset
# follows.
set shift_flag [get_pins {u_clock_root.shifting$_DFF_P_/CLK}]
set_multicycle_path -setup -start 4 -from $shift_flag
set_multicycle_path -hold -start 3 -from $shift_flag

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
# In this mode the core's registers shift on the shift clocks, and clk keeps
# only the root's few registers (stagger ring, test control synchronizers,
# reset synchronizer), whose mean arrival lies some 150 to 300 ps before
# that of the registers that the functional budgets count from. The straps'
# and the reset's maxima stay on clk, whose every edge may launch; their
# minima count, as in functional mode, from the registers that they serve:
# the top's group clock, which clocks tile_settings and the core registers
# that the reset synchronizer releases. Counted from clk's registers, these
# minima left routed top-31 with hold misses of -154.3 ps (node_x into
# g_tile[0].u_settings) and -141.3 ps (rst_n into u_reset_sync) at SS.
set core_inputs [get_ports {rst_n node_x* node_y*}]
set_input_delay {*}$outside -max 380 $core_inputs
set_input_delay {*}[at_mean_arrival shift_clk0_top] -min 0 -add_delay $core_inputs

# scan_en and scan_phase on clk
set_input_delay {*}$outside -max 470.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 470.5 [get_ports scan_phase]
set_output_delay {*}$outside -min 0 [get_ports scan_phase]

# chains, each on its group's shift clock at half its period
# Chain c of tile t is bit 4t+c and shifts with group t mod 4. Bits 32 to 34
# are the top's own chains on shift_clk0_top.
for {set bit 0} {$bit < 35} {incr bit} {
  set clock [expr {$bit < 32 ? "shift_clk[expr {($bit / 4) % 4}]" : "shift_clk0_top"}]
  set chain_outside [at_mean_arrival $clock]
  set_input_delay {*}$chain_outside -max 1882 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$chain_outside -max 1882 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# test control ports on test_clk
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 10000 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_input_delay {*}$test_outside -min 0 [get_ports {test_rst_n test_tdi test_shift test_update}]
set_output_delay {*}$test_outside -max 10000 [get_ports test_tdo]
set_output_delay {*}$test_outside -min 0 [get_ports test_tdo]
