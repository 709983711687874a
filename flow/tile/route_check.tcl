# Detailed routing starts only from a global route without overflow and
# with setup within TILE_ROUTE_SETUP_FLOOR ps at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set misses 0

# overflow, from the last congestion table of the stage's log
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  puts "MISS no congestion table in 5_1_grt.log"
  incr misses
} elseif {$overflow > 0} {
  puts "MISS global route overflow $overflow"
  incr misses
} else {
  puts "ok   global route overflow 0"
}

# Slack at each corner. SE pins are left out, since only scan_en reaches
# them and every sign-off mode holds it constant.
proc worst_slack {corner side} {
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "SE"} {
      return [get_property $path slack]
    }
  }
  return 0
}
foreach corner {slow fast} {
  puts [format "%s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}
set setup [worst_slack slow max]
if {$setup < $::env(TILE_ROUTE_SETUP_FLOOR)} {
  puts [format "MISS setup WNS %.1f ps at the slow corner, below %s ps" $setup $::env(TILE_ROUTE_SETUP_FLOOR)]
  incr misses
}
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {$misses} {
  puts "route_check: $misses misses, detailed routing not started"
  exit 1
}
puts "route_check: ready for detailed routing"
