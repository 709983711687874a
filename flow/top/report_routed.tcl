# Routed timing of one mode at one corner, with the final SPEF and the built
# tree. The tiles are timed by their Liberty view of that corner.

set corner $::env(TIMING_CORNER)
set tile_library [dict get [list ss $::env(TILE_LIB) ff $::env(TILE_FAST_LIB)] $corner]
foreach library [concat $::env([dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]) $tile_library] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode [regsub {.*_(\w+)\.sdc$} $::env(MODE_SDC) {\1}]

set report $::env(TIMING_REPORT)
set stream [open $report w]
puts $stream "mode $mode, [file tail $::env(MODE_SDC)], 6_final.odb with 6_final.spef, corner $corner"
foreach {check side} {setup max hold min} {
  puts $stream [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
close $stream

# tile flops against the top's registers on clk, which clocks no register
# in shift mode
if {$mode ne "shift"} {
  set ::tile_libraries [list $corner $tile_library]
  tee -file $report -append "source $::env(TOP_HOOKS)/clock_latency.tcl"
}

report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 >> $report
report_checks -path_delay min -fields {capacitance slew fanout} -digits 1 >> $report

# the internal scan enable's change, under its multicycle
if {$mode eq "shift"} {
  report_checks -path_delay min_max -from [get_pins {u_clock_root.shifting$_DFF_P_/CLK}] -digits 1 >> $report
}
puts [exec head -3 $report]
