# Hold and slew ECO on the routed top, before fill
#
# The tree stage repairs hold on estimated wires. Once routed, top-31's
# functional hold missed by up to 43.9 ps at SS and FF (214 endpoints, the
# worst on the bus stages' scan input pins) and 841 pins were over the
# 320 ps slew limit, on its extracted wires with the flow SDC. This stage
# times those wires at both corners, repairs slew and capacitance and then
# hold, keeping setup slack over the margin, and routes the top again from
# its global route, as the tile's ECO does: new cells are legalized, every
# signal and clock net loses its wires, and the router runs with the
# routing stage's settings. Nets that the repairs split are not extracted
# again until the end, so slew and slack read during the repairs are
# estimates; the figures after the new route and extraction count.
#
# Hold is repaired with the tiles' shortest clock-to-output delays assigned
# to their views' arcs as minimum (tile_min_arcs.tcl), since the views
# carry only the longest: on routed top-31's router result the assignment
# took functional hold from -43.9 ps (214 endpoints) to -91.8 ps (1,008),
# against -93.8 to -96.4 ps (1,282) in flat timing of both netlists.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_detail.odb

# wires as extracted by extract_routed.tcl, at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_detail.spef
}

# port budgets counted from the built tree (see the SDC)
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# the flow's cell limits, which the stock stages set for themselves; left
# out, repair put a weak HB1xp67 on a 128 fF wire and routed top-32's
# setup fell to -2,605 ps
set_dont_use $::env(DONT_USE_CELLS)

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set block [ord::get_db_block]

proc eco_figures {label} {
  set slew [sta::max_slew_violation_count]
  return [format "%s: setup WNS %.1f ps, %d setup endpoints failing, hold WNS %.1f ps, %d hold endpoints failing, %d pins over the slew limit" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] $slew]
}

set report [open $::env(REPORTS_DIR)/5_2_hold_eco.rpt w]
proc note {line} {
  upvar report report
  puts $report $line
  flush $report
  puts "hold ECO: $line"
}
# hold reads the tiles' shortest clock-to-output delays, which their views
# leave out (tile_min_arcs.tcl)
source $::env(TOP_HOOKS)/tile_min_arcs.tcl
note [eco_figures "routed, on the views' arcs"]
set assigned [tile_min_arcs_assign [list slow $::env(TILE_MIN_ARCS_SLOW) fast $::env(TILE_MIN_ARCS_FAST)]]
note "tile arcs given their shortest clock-to-output delay as minimum: $assigned"
note [eco_figures "routed"]

set before [llength [$block getInsts]]

# the routing stage's layer settings, which also give every global route
# -allow_congestion on a congested top
source $::env(TOP_HOOKS)/route_layers.tcl
global_route -start_incremental

# An output port that is not driven by a buffer of its own gets one, as the
# flow's port buffering gives the others. On top-31 the three top chains'
# last flops drove scan_out[32] to [34] and their functional loads on one
# net, since the chains end beside their ports.
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  set name [$term getName]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] port_buffer_$tag]
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block port_net_$tag]
  $term disconnect
  $term connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  note "port buffer on $name beside [[$driver getInst] getName]"
  incr port_buffers
}
note "port buffers added: $port_buffers"

repair_design -verbose -slew_margin 0 -cap_margin 0
note [eco_figures "after slew and capacitance repair"]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
note [eco_figures "after hold repair"]
note "cells added: [expr {[llength [$block getInsts]] - $before}]"

# The new cells are legalized among the others, which may move aside: with
# the others locked, 9 of routed top-31's 453 new cells found no place in
# the allocator region (DPL-0033). Every net is routed again below, so a
# moved cell costs no more wiring than a kept one.
detailed_placement
check_placement -verbose
global_connect

# Every signal and clock net loses its wires and is routed again from the
# guides (see the tile's hold ECO: keeping the untouched wires left the
# router with path errors and 450,891 violations after its first pass).
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
note "nets routed again: $nets"
global_route -end_incremental

# the routing stage's router settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "hold ECO: the top has unrouted nets"
}

# Written before extraction, which drops the router's min-area patches.
write_db $::env(RESULTS_DIR)/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
note [eco_figures "routed again"]
close $report
