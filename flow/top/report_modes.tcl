# Placed timing of one mode at SS, with the SDC that sign-off reads for it

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(RUN_STAGE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode [regsub {.*_(\w+)\.sdc$} $::env(MODE_SDC) {\1}]

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $mode, [file rootname $::env(RUN_STAGE)], SS, placement parasitics, ideal clocks"
foreach {check side} {setup max hold min} {
  puts $report [format "%s WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
foreach clock [all_clocks] {
  puts $report [format "  %-16s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -fields {slew cap fanout} >> $::env(TIMING_REPORT)
report_checks -path_delay min >> $::env(TIMING_REPORT)
check_setup -verbose >> $::env(TIMING_REPORT)
puts [exec head -8 $::env(TIMING_REPORT)]
