# Violations left by the detailed router, by type and layer. They fail the
# stage unless TOP_ROUTE_CONGESTED is 1.
#
# The counts come from the table that the router prints after its last
# pass. Its marker file, 5_route_drc.rpt, holds at most 10,000 markers of
# each type (top-23: 44,134 markers for 86,746 violations), so it cannot be
# counted instead.

# The log is the routing stage's, or ROUTE_LOG's (the hold ECO's route).
set log_name [expr {[info exists ::env(ROUTE_LOG)] ? $::env(ROUTE_LOG) : "5_2_route.log"}]
set log [open $::env(LOG_DIR)/$log_name]
set lines [split [read $log] "\n"]
close $log

set passes {}
set table_start ""
set index 0
foreach line $lines {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    lappend passes $count
    set table_start [expr {$index + 1}]
  }
  incr index
}
if {![llength $passes]} {
  puts "route_violations: no violation count in $log_name"
  exit 1
}

# last pass's table: a header of layers, then one row for each type
set counts {}
set total 0
if {[lindex $passes end] > 0} {
  set header [lindex $lines $table_start]
  if {![string match "Viol/Layer*" $header]} {
    puts "route_violations: no table after the last pass's count: $header"
    exit 1
  }
  set layers [lrange $header 1 end]
  foreach line [lrange $lines [expr {$table_start + 1}] end] {
    if {[string match {\[INFO*} $line] || [string trim $line] eq ""} break
    set fields [regexp -inline -all {\S+} $line]
    set values [lrange $fields end-[expr {[llength $layers] - 1}] end]
    set kind [join [lrange $fields 0 end-[llength $layers]] " "]
    if {$kind eq "" || [llength $values] != [llength $layers]} {
      puts "route_violations: unparsed line in the router's table: $line"
      exit 1
    }
    foreach layer $layers value $values {
      if {![string is integer -strict $value]} {
        puts "route_violations: unparsed line in the router's table: $line"
        exit 1
      }
      if {$value > 0} {
        dict set counts "$kind on $layer" $value
        incr total $value
      }
    }
  }
}
if {$total != [lindex $passes end]} {
  puts "route_violations: $total violations in the router's table, [lindex $passes end] in the log's last pass"
  exit 1
}

set report [open $::env(VIOLATIONS_REPORT) w]
puts $report "detailed route: [llength $passes] passes, violations after each: [join $passes {, }]"
puts $report "left: $total"
foreach {name count} [concat {*}[lsort -integer -decreasing -index 1 [lmap {name count} $counts {list $name $count}]]] {
  puts $report [format "%8d  %s" $count $name]
}
close $report
puts [exec head -2 $::env(VIOLATIONS_REPORT)]

if {$total && !$::env(TOP_ROUTE_CONGESTED)} {
  puts "route_violations: $total violations left"
  exit 1
}
