# Detailed routing starts from a global route without overflow and with
# setup within TOP_ROUTE_SETUP_FLOOR ps at the slow corner. With
# TOP_ROUTE_CONGESTED = 1 the misses are reported and the flow goes on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::report [open $::env(ROUTE_CHECK_REPORT) w]
set misses 0

proc note {line} {
  puts $line
  puts $::report $line
}

# overflow, from the last congestion table of the stage's log
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
set layers {}
foreach line [split [read $log] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
    set overflow $total
  }
  if {[regexp {^(M\d)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer layer_overflow]} {
    dict set layers $layer $layer_overflow
  }
}
close $log
if {$overflow eq ""} {
  note "MISS no congestion table in 5_1_grt.log"
  incr misses
} elseif {$overflow > 0} {
  note "MISS global route overflow $overflow ([join [lmap {layer value} $layers {string cat $layer " " $value}] {, }])"
  incr misses
} else {
  note "ok   global route overflow 0"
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
      note "MISS no timed path at the $corner corner ($side)"
      incr misses
      set slack($corner,$side) 0
    }
  }
  note [format "%s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner $slack($corner,max) $slack($corner,min)]
}
if {$slack(slow,max) < $::env(TOP_ROUTE_SETUP_FLOOR)} {
  note [format "MISS setup WNS %.1f ps at the slow corner, below %s ps" $slack(slow,max) $::env(TOP_ROUTE_SETUP_FLOOR)]
  incr misses
}
close $::report
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end

set ::report [open $::env(ROUTE_CHECK_REPORT) a]
if {$misses == 0} {
  note "route_check: ready for detailed routing"
} elseif {$::env(TOP_ROUTE_CONGESTED)} {
  note "route_check: $misses misses, detailed routing goes on because TOP_ROUTE_CONGESTED is 1"
} else {
  note "route_check: $misses misses, detailed routing not started"
  close $::report
  exit 1
}
close $::report
