# Hold ECO on the routed tile, before fill
#
# Hold is repaired at global route on estimated wires, and a few link inputs
# came out of detailed routing 1 to 2 ps short at FF (tile route-4). This
# stage times the extracted wires and first slows the short paths by moving
# their gates to the RVT flavour of the same cell, which shares its layout,
# so no wire changes. Endpoints still short get a buffer, and the tile is
# then routed again from its global route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_detail.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

# extracted by extract_routed.tcl
read_spef $::env(RESULTS_DIR)/5_2_route_detail.spef

proc eco_slack {label} {
  return [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold endpoints failing" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}

proc output_setup_slack {gate} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc short_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

set report [open $::env(REPORTS_DIR)/5_2_hold_eco.rpt w]
puts $report [eco_slack "routed"]
set short [short_endpoints $hold_margin]
puts $report "endpoints under the $hold_margin ps hold margin: [llength $short]"

# Gates of each short path, launching register excluded, from the endpoint
# backwards. A swap is kept only while the gate's own setup slack stays over
# the margin.
set swapped 0
foreach pin $short {
  set name [get_full_name $pin]
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set gates {}
  foreach point [lreverse [lrange [get_property $path points] 1 end]] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} continue
    set gate [get_full_name [get_cells -of_objects $point_pin]]
    if {$gate ni $gates} { lappend gates $gate }
  }
  foreach gate $gates {
    if {[get_property $pin slack_min] >= $hold_margin} break
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} continue
    if {[[$inst getMaster] isSequential]} continue
    set slower [$db findMaster ${stem}R]
    if {$slower eq "NULL"} continue
    replace_cell $gate ${stem}R
    set setup [output_setup_slack $gate]
    if {$setup ne "" && $setup < $setup_margin} {
      replace_cell $gate $master
      continue
    }
    puts $report "swapped $gate from $master to ${stem}R"
    incr swapped
  }
  puts $report [format "%s: hold slack %.1f ps" $name [get_property $pin slack_min]]
}

puts $report "gates moved to RVT: $swapped"
puts $report [eco_slack "after the swaps"]
flush $report

# A buffer at each endpoint still short, where its setup slack has room.
set short [short_endpoints $hold_margin]
if {[llength $short] == 0} {
  close $report
  puts [exec cat $::env(REPORTS_DIR)/5_2_hold_eco.rpt]
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

set buffer_cell BUFx2_ASAP7_75t_R
set buffer_delay 40.0
set inserted 0
global_route -start_incremental
foreach pin $short {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if {$setup - $setup_margin < $buffer_delay} {
    puts $report "left alone: $name, setup slack [format %.1f $setup] ps"
    continue
  }
  if {[$pin is_top_level_port]} {
    set net [get_nets -of_objects [get_ports $name]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
      puts $report "left alone: $name, its net has other loads"
      continue
    }
    set box [[$block findBTerm $name] getBBox]
    insert_buffer -buffer_cell $buffer_cell -net $net \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
  } else {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted
  }
  incr inserted
}
puts $report "hold buffers inserted: $inserted"
detailed_placement

# Every signal and clock net loses its wires and is routed again from the
# guides. Keeping the untouched wires was tried on route-5: the detailed
# router then reported 450,891 violations after its first pass, with path
# errors (bp.y() >= ep.y()), and was stopped.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts $report "nets routed again: $nets"
flush $report
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antenna repair as in the flow's routing stage
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
if {![design_is_routed]} {
  error "hold ECO: the design has unrouted nets"
}

# Written before extraction, which drops the router's min-area patches
# (tile route-5 lost 8,466 of them on M2 and failed DRC).
write_db $::env(RESULTS_DIR)/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
puts $report [eco_slack "after the buffers"]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_2_hold_eco.rpt]
