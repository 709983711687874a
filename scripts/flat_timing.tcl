# Flat timing of both levels in one mode and corner, run by flat_timing.sh

proc fail {message} {
  puts "flat: ERROR $message"
  exit 2
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# both netlists, the tile's module under each of its copies
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  fail "link_design $::env(FLAT_TOP): $message"
}
set tiles [get_cells -filter "ref_name == $::env(FLAT_TILE)"]
if {[llength $tiles] != $::env(FLAT_COPIES)} {
  fail "[llength $tiles] instances of $::env(FLAT_TILE), expected $::env(FLAT_COPIES)"
}
if {[llength [get_cells -hierarchical -filter "ref_name == $::env(FLAT_TILE)"]] != [llength $tiles]} {
  fail "some $::env(FLAT_TILE) instances are not at the top"
}

# parasitics of each level, the tile's once for each copy
foreach spef [list $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  fail "read_spef $::env(FLAT_TOP_SPEF): $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)} message]} {
    fail "read_spef -path [get_full_name $tile]: $message"
  }
}

set ideal [expr {$::env(FLAT_CLOCKS) eq "ideal"}]
set stream [open $report w]
puts $stream "flat timing, mode $mode, corner $corner, [expr {$ideal ? "ideal" : "propagated"}] clocks"
close $stream
report_parasitic_annotation >> $report
set text [read [set annotation_stream [open $report]]]
close $annotation_stream
if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
  fail "cannot read report_parasitic_annotation in $report"
}

# The clock tree's dummy loads drive no net, so they have no parasitics.
# They are counted apart; any other driver without parasitics fails.
set listing $report.unannotated
report_parasitic_annotation -report_unannotated > $listing
set text [read [set annotation_stream [open $listing]]]
close $annotation_stream
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] || $listed != $found} {
  fail "cannot read the unannotated drivers in $listing"
}
set unannotated 0
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    incr unannotated
    puts "flat: $mode $corner no parasitics on $name"
  }
}
if {$unannotated + $unloaded != $found} {
  fail "read [expr {$unannotated + $unloaded}] of $found unannotated drivers in $listing"
}
puts "flat: $mode $corner unannotated drivers $unannotated, $unloaded more that drive no net"

# With the tree built, the SDC's port budgets count from the mean arrival at
# the registers of both levels.
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# slack
foreach {check side} {setup max hold min} {
  puts [format "flat: %s %s %s WNS %.1f ps TNS %.1f ps failing %d" $mode $corner $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}

# skew of each clock over the registers of both levels. The top's own shift
# clock shifts with group 0, so the two count as one clock.
set groups [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq "test_clk"} continue
  dict lappend groups [regsub {_top$} $name {}] $name
}
dict for {group names} $groups {
  if {$ideal} {
    puts "flat: $mode $corner skew $group not measured, ideal clocks"
    continue
  }
  set earliest {}
  set latest {}
  foreach name $names {
    set latency_file $report.latency
    report_clock_latency -clocks [get_clocks $name] -digits 2 > $latency_file
    set text [read [set latency_stream [open $latency_file]]]
    close $latency_stream
    # rise -> rise block: min and max latency of the rising edge at the sinks
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> low high]} {
      fail "no rising-edge latency for $name in report_clock_latency:\n$text"
    }
    lappend earliest $low
    lappend latest $high
  }
  set low [tcl::mathfunc::min {*}$earliest]
  set high [tcl::mathfunc::max {*}$latest]
  puts [format "flat: %s %s skew %s %.1f ps latency %.1f to %.1f ps" $mode $corner $group \
    [expr {$high - $low}] $low $high]
}

# reports for the reader
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_clock_latency >> $report

# the internal scan enable's change, under its multicycle: the worst paths
# from the shift flag, then every one of them by level and endpoint kind;
# each tile copy must have flag paths into its scan flops and clock gates
if {$mode eq "shift"} {
  set flag [get_pins -quiet {u_clock_root.shifting$_DFF_P_/CLK}]
  if {$flag eq ""} {
    fail "shift flag register u_clock_root.shifting not found"
  }
  report_checks -path_delay min_max -from $flag -digits 1 >> $report
  source [file join [file dirname [info script]] scan_enable_paths.tcl]
  scan_enable_paths "flat: $mode $corner" $flag [lmap tile $tiles {get_full_name $tile}] {flop_SE gate_test_enable} fail
}
check_setup -verbose >> $report
puts "flat: $mode $corner done"
