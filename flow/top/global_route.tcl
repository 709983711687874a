# Global route of the placed top and its congestion map
#
# The router's own table of usage and overflow per layer goes to the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
file mkdir $::env(TOP_REPORTS)

source $::env(FASTROUTE_TCL)

# Congestion is allowed so that the map shows where the spine overflows
# instead of the run stopping. Five rip-up rounds settle the map; each later
# round took several minutes on the full spine and moved little.
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt \
  -congestion_iterations 5 -allow_congestion -verbose

write_guides $::env(RESULTS_DIR)/top_route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_top_grt.odb

# Congestion map
# The view is drawn inside the GUI's own loop, the only place where
# save_image writes a file without a display.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 0.3 $::env(TOP_REPORTS)/congestion.png
}
gui::show $view false
