# Placed timing of one mode at the slow corner, ideal clocks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RUN_STAGE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

set mode [lindex [split [file rootname [file tail $::env(MODE_SDC)]] _] end]
set report $::env(TIMING_REPORT)

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set failing [sta::endpoint_violation_count max]

set stream [open $report w]
puts $stream "mode $mode, [file tail $::env(MODE_SDC)], $::env(RUN_STAGE), slow corner"
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
puts $stream [format "hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream

report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1 >> $report
puts [exec head -3 $report]
