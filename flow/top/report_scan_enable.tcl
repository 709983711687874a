# The internal scan enable's change on the routed top in shift mode at one
# corner: every path from the shift flag register by level and endpoint
# kind (scripts/scan_enable_paths.tcl), with the final SPEF and the built
# tree. The tiles are timed by their Liberty view of that corner, so a tile
# copy's endpoint is its scan_en pin, with the view's budget.

set corner $::env(TIMING_CORNER)
set tile_library [dict get [list ss $::env(TILE_LIB) ff $::env(TILE_FAST_LIB)] $corner]
foreach library [concat $::env([dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]) $tile_library] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/altay_rtr_shift.sdc
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "scan_enable: ERROR $message"
  exit 2
}
set tiles [lmap tile [get_cells -filter "ref_name == altay_tile"] {get_full_name $tile}]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] instances of altay_tile, expected 8"
}
set flag [get_pins -quiet {u_clock_root.shifting$_DFF_P_/CLK}]
if {$flag eq ""} {
  fail "shift flag register u_clock_root.shifting not found"
}
source $::env(PROJECT)/scripts/scan_enable_paths.tcl
set report $::env(SCAN_ENABLE_REPORT)
tee -file $report "scan_enable_paths {scan_enable: shift $corner} [list $flag] [list $tiles] tile_scan_en fail"
report_checks -path_delay min_max -from $flag -digits 1 >> $report
puts "scan_enable: shift $corner done"
