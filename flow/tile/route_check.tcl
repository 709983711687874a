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

# Slack at each corner. Path groups come out one after another, so the
# worst is taken over all of them, and an empty result is a miss.
proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach corner {slow fast} {
  foreach side {max min} {
    set slack($corner,$side) [worst_slack $corner $side]
    if {$slack($corner,$side) eq ""} {
      puts "MISS no timed path at the $corner corner ($side)"
      incr misses
      set slack($corner,$side) 0
    }
  }
  puts [format "%s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner $slack($corner,max) $slack($corner,min)]
}
if {$slack(slow,max) < $::env(TILE_ROUTE_SETUP_FLOOR)} {
  puts [format "MISS setup WNS %.1f ps at the slow corner, below %s ps" $slack(slow,max) $::env(TILE_ROUTE_SETUP_FLOOR)]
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
