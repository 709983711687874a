# Shortest clock-to-output delay of each output of a routed level, at one
# corner, for the hold repair of the level above
#
# write_timing_model gives each output one clock-to-output arc, the longest
# path's. Hold at the level above then reads the longest path too: routed
# top-31 met hold on the tile's views, while flat timing of both levels
# found 1,282 top endpoints behind tile outputs missing it by up to 96.4 ps.
# This session writes, for each output, the earliest arrival of a rising and
# a falling output from a clk edge at the clk pin, on the routed level's
# extracted wires at the view's loads. The top's hold ECO assigns them as the
# minimum delay of the view's arcs (set_assigned_delay -min), and leaves the
# maximum to the Liberty tables. Written one corner a session, as the views.
#
# Output, one line per output port: port, earliest rise and fall in ps, and
# the view's own arc for comparison is not repeated here.

set corner $::env(VIEW_CORNER)
foreach library $::env([dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks clk]
set written 0
set stream [open $::env(MIN_ARCS_FILE).tmp w]
puts $stream "# [file tail $::env(MIN_ARCS_FILE)]: written by flow/scripts/write_min_arcs.tcl from\
  6_final.odb and 6_final.spef of $::env(DESIGN_NAME) at corner $corner with\
  [file tail $::env(VIEW_SDC)]"
puts $stream "# port earliest_rise_ps earliest_fall_ps (from a clk edge at the clk pin)"
set outputs {}
foreach object [get_ports -filter "direction == output"] {
  lappend outputs [get_full_name $object]
}
foreach port [lsort -dictionary $outputs] {
  set times {}
  foreach edge {rise fall} {
    set paths [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay min \
      -group_path_count 1 -endpoint_path_count 1 -unconstrained]
    if {[llength $paths] != 1} {
      error "write_min_arcs: no $edge path from clk to $port at $corner"
    }
    set path [lindex $paths 0]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {![string is double -strict $arrival] || $arrival <= 0} {
      error "write_min_arcs: arrival '$arrival' at $port ($edge) is not a positive delay"
    }
    lappend times [format %.2f $arrival]
  }
  puts $stream "$port [join $times { }]"
  incr written
}
close $stream
if {$written == 0} {
  error "write_min_arcs: no output port"
}
file rename -force $::env(MIN_ARCS_FILE).tmp $::env(MIN_ARCS_FILE)
puts "write_min_arcs: $written outputs written to $::env(MIN_ARCS_FILE)"
