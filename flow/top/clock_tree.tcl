# Clock wires are estimated as M5, where the tree is routed, and not at the
# platform's 51 ohm/um, which would overstate the insertion delay.
set_wire_rc -clock -layer M5

# Root gates
# Each root gate (the four group gates and the top's gate) is moved to the
# mean of its loads' clock pins and fixed there before the tree is built.
# The placer leaves them beside the ring at the spine's west end, 230 um
# from the tiles of group 3 and from the top's registers. Left movable, the
# tree builder moves them itself and also clones a gate whose loads form
# two far clusters (top-27: clone_1_u_clock_root.u_top_gate.u_icg with 837
# of the top gate's loads), and a clone lacks the shift clock that the shift
# SDC defines on the gate's own GCLK pin. A fixed gate is neither moved nor
# cloned. dont_touch is no use here, since the builder then cannot connect
# the gate's clock input to the tree (ODB-0370).
set block [ord::get_db_block]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]
set root_gates [get_cells $::env(CLOCK_GATE_ROOTS)]
if {[llength $root_gates] != 5} {
  error "clock_tree.tcl: CLOCK_GATE_ROOTS matches [llength $root_gates] cells, not the 5 root gates"
}

proc fixed_overlap {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  return 0
}

foreach gate $root_gates {
  set inst [sta::sta_to_db_inst $gate]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  set target_x [expr {$sum_x / $loads}]
  set target_y [expr {$sum_y / $loads}]

  # nearest row, then the nearest free site in it
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_x < [$box xMin] || $target_x > [$box xMax] - $width} continue
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set row_box [$best getBBox]
  set site [[$best getSite] getWidth]
  set y [$row_box yMin]
  set x0 [expr {[$row_box xMin] + round(($target_x - [$row_box xMin]) / $site) * $site}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x [expr {$x0 + $step * $width}]
    if {![fixed_overlap $block $x $y [expr {$x + $width}] [expr {$y + $height}]]} break
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "root gate %s fixed at (%.3f %.3f), mean of %d loads (%.3f %.3f)" [get_full_name $gate] \
    [expr {$x * $micron}] [expr {$y * $micron}] $loads [expr {$target_x * $micron}] [expr {$target_y * $micron}]]
}
