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
