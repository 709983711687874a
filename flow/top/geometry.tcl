# Top floorplan sizes, from the tile's LEF outline and the planned margins
#
# Sourced by the floorplan hooks with TILE_LEF and the TOP_* margins in the
# environment. Run alone (tclsh geometry.tcl die) it prints the die area for
# the flow's DIE_AREA.

set lef [open $::env(TILE_LEF)]
set lef_text [read $lef]
close $lef
if {![regexp {MACRO\s+altay_tile.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> tile_width tile_height]} {
  error "no altay_tile outline in $::env(TILE_LEF)"
}

# Placement grid. Tile origins sit on 0.432 um, a multiple of both the site
# (0.054) and the M5 pitch (0.048), so that every tile's spine-edge pins land
# on the top's M5 tracks.
set site_width 0.054
set row_height 0.270
set origin_step 0.432

proc round_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

# columns
set tile_pitch [round_up [expr {$tile_width + $::env(TOP_CHANNEL)}] $origin_step]
set channel [expr {$tile_pitch - $tile_width}]
set end_margin [round_up $::env(TOP_END_MARGIN) $origin_step]
set die_width [expr {2 * $end_margin + 3 * $tile_pitch + $tile_width}]

# rows, south to north
set edge_strip [round_up $::env(TOP_EDGE_STRIP) $row_height]
set spine_height [round_up $::env(TOP_SPINE_HEIGHT) $row_height]
set tile_halo [round_up $::env(TOP_TILE_HALO) $row_height]
set south_tile_y $edge_strip
set spine_bottom [expr {$south_tile_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_tile_y $spine_top
set die_height [expr {$north_tile_y + $tile_height + $edge_strip}]
# y ranges that keep their rows
# The two outermost rows on each die edge stay empty: the ports' M5 pins
# reach 0.384 um into the die and block the via stacks of the first rail.
# Every row also keeps the halo off a tile edge, where a rail would lose its
# via stacks to M7.
set edge_keepout [expr {2 * $row_height}]
set row_bands [list \
  [list $edge_keepout [expr {$edge_strip - $tile_halo}]] \
  [list [expr {$spine_bottom + $tile_halo}] [expr {$spine_top - $tile_halo}]] \
  [list [expr {$die_height - $edge_strip + $tile_halo}] [expr {$die_height - $edge_keepout}]]]

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl" && [lindex $argv 0] eq "die"} {
  puts [format "0 0 %.3f %.3f" $die_width $die_height]
}
