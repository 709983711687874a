# Shift power of one level per instance, run by shift_ir.sh

proc fail {message} {
  puts "shift_ir: ERROR $message"
  exit 2
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set level $::env(SHIFT_LEVEL)
foreach library $::env(SHIFT_LIBS) {
  read_liberty $library
}
if {[catch {read_db $::env(SHIFT_ODB)} message]} {
  fail "cannot read $::env(SHIFT_ODB): $message"
}
read_sdc $::env(SHIFT_SDC)

# The shift SDCs leave the scan enable free, so that its change is timed.
# Through a shift it stays high and carries no activity.
if {$level eq "tile"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_pins {u_clock_root.shifting$_DFF_P_/QN}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SHIFT_PARASITICS) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SHIFT_PARASITICS)
}

# Random-pattern shift: every scan flop output and every input toggles with
# a probability of one half on each shift edge, and the timer carries that
# activity through the logic. The top's shift clocks are generated from clk,
# divided by four, and have no period of their own until timing is updated.
set clocks [get_clocks -quiet shift_clk]
if {[llength $clocks]} {
  set shift_period [get_property $clocks period]
} else {
  set shift_period [expr {4 * [get_property [get_clocks clk] period]}]
}
if {abs($shift_period - 3764.0) > 1.0} {
  fail "the shift period from $::env(SHIFT_SDC) is $shift_period ps, not 3764 ps"
}
set density [expr {0.5 / $shift_period}]
set_power_activity -input -density $density
set scan_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == QN"]
if {[llength $scan_outputs] == 0} {
  fail "no scan flops in $::env(SHIFT_ODB)"
}
set_power_activity -pins $scan_outputs -density $density
set tiles [get_cells -quiet -filter "ref_name == altay_tile"]
if {[llength $tiles]} {
  set_power_activity -pins [get_pins -of_objects $tiles -filter "direction == output"] -density $density
}

# per instance, the tile's cells once for each copy at the top
set stream [open $::env(SHIFT_OUTPUT) w]
puts $stream "copy\tinstance\twatts"
set scene [sta::cmd_scene]
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst ref_name] eq "altay_tile"} continue
  set watts [lindex [sta::instance_power $inst $scene] 3]
  puts $stream "$level\t[plain [get_full_name $inst]]\t$watts"
  set total [expr {$total + $watts}]
  incr count
}
if {$level eq "top"} {
  set tile_rows {}
  set tile_stream [open $::env(SHIFT_TILE_POWER)]
  gets $tile_stream
  while {[gets $tile_stream line] >= 0} {
    lappend tile_rows [join [lrange [split $line "\t"] 1 end] "\t"]
  }
  close $tile_stream
  foreach tile $tiles {
    set copy [plain [get_full_name $tile]]
    foreach row $tile_rows {
      puts $stream "$copy\t$row"
    }
  }
}
close $stream
puts [format "shift_ir: %s shift power %.3f mW in %d cells, %d scan flops, %.0f ps shift period" \
  $level [expr {1e3 * $total}] $count [llength $scan_outputs] $shift_period]
