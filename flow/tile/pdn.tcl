# Tile grid with supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs in the gap after every third bus bit column, found from the pins
set block [ord::get_db_block]
proc group_edges {bit} {
  set xs {}
  for {set bus 0} {$bus < 16} {incr bus} {
    set bterm [[ord::get_db_block] findBTerm "bus_in\[[expr {74 * $bus + $bit}]\]"]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend xs [ord::dbu_to_microns [$box xMin]] }
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set first_gap [expr {([lindex [group_edges 2] 1] + [lindex [group_edges 3] 0]) / 2}]
set next_gap [expr {([lindex [group_edges 5] 1] + [lindex [group_edges 6] 0]) / 2}]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {round(($next_gap - $first_gap) / 0.048) * 0.048}]
set m5_offset [expr {round(($first_gap - $core_left - $m5_width - $m5_spacing / 2) / 0.048) * 0.048}]
puts [format "Tile grid: M5 pitch %.3f um, offset %.3f um" $m5_pitch $m5_offset]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

# West of the first pair, 14 um in, the rails had no strap, and the routed
# tile dropped 2.3% on VDD and 3.1% on VSS there. Two more pairs go in: one
# in the pin-free margin at the edge and one halfway to the first.
set west_offset 0.192
set west_pitch [expr {round(($m5_offset - $west_offset) / 2 / 0.048) * 0.048}]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $west_pitch -offset $west_offset -number_of_straps 2

# M6 straps every 20 rows, the pins on which the top's M7 lands
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
