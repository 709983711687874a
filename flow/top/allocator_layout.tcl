# Where the placer put the allocator, and the wire demand inside its region
#
# Reads the placed top (PLACED_DB) and the allocator region (REGION_FILE:
# x0 y0 x1 y1 in um) and writes LAYOUT_REPORT with two tables:
# - for each row, output control and row of the array registers, the number
#   of its named cells, their centre and their extent (after flat synthesis
#   only registers keep their RTL names);
# - the wire demand inside the region by net kind: each net's pin bounding
#   box, clipped to the region, counted as its width (horizontal) and its
#   height (vertical). A net is named by the tile pin it reaches, else by its
#   driving register or the kept module (see SYNTH_KEEP_MODULES) that
#   drives it; nets driven by other unnamed logic are "logic".
# The bounding box is a lower bound on the routed length (no Steiner
# points, no detours).

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open $::env(REGION_FILE)]
lassign [read $handle] rx0 ry0 rx1 ry1
close $handle
set out [open $::env(LAYOUT_REPORT) w]
puts $out "allocator region $rx0 $ry0 $rx1 $ry1 um, database $::env(PLACED_DB)"

# register groups
array set count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_allocator\.g_row\\?\[(\d+)\\?\]} $name -> r]} {
    set key [format "row %2d" $r]
  } elseif {[regexp {^u_allocator\.g_output\\?\[(\d+)\\?\]} $name -> c]} {
    set key [format "output control %2d" $c]
  } elseif {[regexp {^u_allocator\.(request_q|conditional_q|column_grant)\\?\[(\d+)\\?\]} $name -> kind i]} {
    set key [format "array row %2d" [expr {$i / 17}]]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {![info exists count($key)]} {
    set count($key) 0
    set sum_x($key) 0.0
    set sum_y($key) 0.0
    set box($key) [list $x $y $x $y]
  }
  incr count($key)
  set sum_x($key) [expr {$sum_x($key) + $x}]
  set sum_y($key) [expr {$sum_y($key) + $y}]
  lassign $box($key) bx0 by0 bx1 by1
  set box($key) [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
}
if {[array size count] == 0} {
  puts $out "ERROR no allocator registers found"
  close $out
  exit 1
}
puts $out "\ngroup              named cells  centre x, y (um)   x extent          y extent"
foreach key [lsort -dictionary [array names count]] {
  lassign $box($key) bx0 by0 bx1 by1
  puts $out [format "%-20s %9d  %7.1f %7.1f   %6.1f .. %6.1f  %6.1f .. %6.1f" $key $count($key) \
    [expr {$sum_x($key) / $count($key)}] [expr {$sum_y($key) / $count($key)}] $bx0 $bx1 $by0 $by1]
}

# wire demand in the region
set rx0 [expr {$rx0 * $dbu}]
set rx1 [expr {$rx1 * $dbu}]
set ry0 [expr {$ry0 * $dbu}]
set ry1 [expr {$ry1 * $dbu}]
array set nets {}
array set horizontal {}
array set vertical {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  set tile_pin ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] == "altay_tile"} {
      set tile_pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set cx0 [expr {max([tcl::mathfunc::min {*}$xs], $rx0)}]
  set cx1 [expr {min([tcl::mathfunc::max {*}$xs], $rx1)}]
  set cy0 [expr {max([tcl::mathfunc::min {*}$ys], $ry0)}]
  set cy1 [expr {min([tcl::mathfunc::max {*}$ys], $ry1)}]
  if {$cx1 < $cx0 || $cy1 < $cy0} {
    continue
  }
  set driver [regsub -all {\\} $driver {}]
  if {$tile_pin != ""} {
    set kind "tile pin $tile_pin"
  } elseif {[regexp {^u_allocator\.g_row\[\d+\]\.u_row/} $driver]} {
    set kind "row (kept module)"
  } elseif {[regexp {^u_allocator\.g_output\[\d+\]\.u_output_control/} $driver]} {
    set kind "output control (kept module)"
  } elseif {[regexp {^u_allocator\.u_wavefront/} $driver]} {
    set kind "wavefront (kept module)"
  } elseif {[regexp {^u_allocator\.g_row\[\d+\]\.u_row\.(\w+)} $driver -> signal]} {
    set kind "row register $signal"
  } elseif {[regexp {^u_allocator\.g_output\[\d+\]\.u_output_control\.(\w+)} $driver -> signal]} {
    set kind "output control register $signal"
  } elseif {[regexp {^u_allocator\.(\w+)\[} $driver -> signal]} {
    set kind "allocator register $signal"
  } else {
    set kind "logic"
  }
  if {![info exists nets($kind)]} {
    set nets($kind) 0
    set horizontal($kind) 0.0
    set vertical($kind) 0.0
  }
  incr nets($kind)
  set horizontal($kind) [expr {$horizontal($kind) + ($cx1 - $cx0) / double($dbu)}]
  set vertical($kind) [expr {$vertical($kind) + ($cy1 - $cy0) / double($dbu)}]
}
set total_h 0.0
set total_v 0.0
foreach kind [array names nets] {
  set total_h [expr {$total_h + $horizontal($kind)}]
  set total_v [expr {$total_v + $vertical($kind)}]
}
set area [expr {($rx1 - $rx0) * ($ry1 - $ry0) / double($dbu) / $dbu}]
puts $out [format "\nwire demand in the region (pin bounding boxes): horizontal %.0f um (%.1f um/um2), vertical %.0f um (%.1f um/um2), region %.0f um2" \
  $total_h [expr {$total_h / $area}] $total_v [expr {$total_v / $area}] $area]
puts $out "net kind                                    nets  horizontal um  vertical um"
set rows {}
foreach kind [array names nets] {
  lappend rows [list $kind $nets($kind) $horizontal($kind) $vertical($kind)]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 14] {
  puts $out [format "%-40s %8d %14.0f %12.0f" {*}$row]
}
close $out
