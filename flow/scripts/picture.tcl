# Picture of a placed database

read_db $::env(RESULTS_DIR)/$::env(RUN_STAGE)
file delete -force $::env(PICTURE)

# micrometres per pixel
set ::resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

# The view is drawn inside the GUI's own loop, the only place where
# save_image writes a file when there is no display.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true

  gui::clear_highlights -1
  foreach inst [[ord::get_db_block] getInsts] {
    switch -glob [[$inst getMaster] getName] {
      SDFH* { gui::highlight_inst [$inst getName] 2 }
      ICG* { gui::highlight_inst [$inst getName] 0 }
    }
  }
  save_image -resolution $::resolution $::env(PICTURE)
}
gui::show $view false

if {![file exists $::env(PICTURE)]} {
  error "No picture written to $::env(PICTURE)"
}
