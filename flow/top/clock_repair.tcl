# The root gates stay single after the tree (see clock_tree.tcl): the shift
# SDC names each of them, so a copy of one would leave its registers on clk.
set root_copies [get_cells -quiet [lmap pattern $::env(CLOCK_GATE_ROOTS) {string cat * $pattern}]]
if {[llength $root_copies] != 5} {
  error "clock_repair.tcl: [llength $root_copies] cells match the root gates after the tree, not 5: [lmap c $root_copies {get_full_name $c}]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_HOOKS)/clock_latency.tcl
source $::env(TOP_HOOKS)/clock_balance.tcl
source $::env(TOP_HOOKS)/clock_latency.tcl
source $::env(TOP_HOOKS)/clock_root_enables.tcl

# Port delays are read again against the built tree, since at_mean_arrival
# takes a reference pin only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_REPAIR_ITERATIONS)
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns
