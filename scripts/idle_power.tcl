# Power of both levels from one simulated workload, run by idle_power.sh

proc fail {message} {
  puts "power: ERROR $message"
  exit 2
}

set label $::env(POWER_LABEL)
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
foreach netlist [list $::env(POWER_TILE_NETLIST) $::env(POWER_TOP_NETLIST)] {
  read_verilog $netlist
}
if {[catch {link_design altay_rtr} message]} {
  fail "link_design altay_rtr: $message"
}
set tiles [get_cells -filter "ref_name == altay_tile"]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles in the top netlist, expected 8"
}

read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
read_sdc $::env(POWER_SDC)

# Activity from the simulation of both netlists, net by net. Every leaf pin
# takes its net's toggle rate and duty. Like sign-off, at least 95% of the
# pins, clock pins included, must have a figure of their own.
set nets [dict create]
foreach net [get_nets -hierarchical *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}
set stream [open $::env(POWER_ACTIVITY)]
gets $stream
set unknown {}
set annotated_nets 0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name density duty
  if {![dict exists $nets $name]} {
    lappend unknown $name
    continue
  }
  foreach pin [get_pins -quiet -of_objects [dict get $nets $name]] {
    if {![get_property $pin is_hierarchical]} {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  incr annotated_nets
}
close $stream
puts "power: $label activity on $annotated_nets nets, [llength $unknown] simulated nets not in the netlists"

with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr annotated $count
  }
}
if {$annotated + $unannotated == 0} {
  fail "cannot read report_activity_annotation:\n$annotation"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: %s activity on %d of %d pins (%.1f%%)" $label $annotated [expr {$annotated + $unannotated}] $coverage]
if {$coverage < 95.0} {
  fail "$label: only [format %.1f $coverage]% of the pins have simulated activity"
}

# per instance, with the copy it belongs to
set scene [sta::cmd_scene]
set copies [dict create]
foreach tile $tiles {
  dict set copies [string map {\\ {}} [get_full_name $tile]] 0.0
}
dict set copies top 0.0
set stream [open $::env(POWER_INSTANCES) w]
puts $stream "copy\tinstance\twatts"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set path [string map {\\ {}} [get_full_name $inst]]
  set copy top
  set name $path
  set divider [string first / $path]
  if {$divider > 0 && [dict exists $copies [string range $path 0 [expr {$divider - 1}]]]} {
    set copy [string range $path 0 [expr {$divider - 1}]]
    set name [string range $path [expr {$divider + 1}] end]
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {![string is double -strict $watts]} {
    fail "no power for $path"
  }
  puts $stream "$copy\t$name\t$watts"
  dict set copies $copy [expr {[dict get $copies $copy] + $watts}]
  set total [expr {$total + $watts}]
}
close $stream

report_power > $::env(POWER_REPORT)
dict for {copy watts} $copies {
  puts [format "power: %s %s %.3f mW" $label $copy [expr {1e3 * $watts}]]
}
puts [format "power: %s total %.3f mW" $label [expr {1e3 * $total}]]
