# Routed timing of one mode at one corner, with the final SPEF and the built tree

set corner $::env(TIMING_CORNER)
foreach library $::env([dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode [lindex [split [file rootname [file tail $::env(MODE_SDC)]] _] end]
set report $::env(TIMING_REPORT)

set stream [open $report w]
puts $stream "mode $mode, [file tail $::env(MODE_SDC)], 6_final.odb with 6_final.spef, corner $corner"
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $stream [format "hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
close $stream

report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 >> $report
report_checks -path_delay min -fields {capacitance slew fanout} -digits 1 >> $report

# the scan enable's change at the start and end of shift
if {$mode eq "shift"} {
  report_checks -path_delay min_max -from [get_ports scan_en] -digits 1 >> $report
}
puts [exec head -3 $report]
