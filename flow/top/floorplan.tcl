# Tiles, rows and ports of the top, placed from the data flow

source $::env(TOP_HOOKS)/geometry.tcl
set block [ord::get_db_block]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Tiles, numbered by their tile_id straps
# Tile t holds ports 2t and 2t+1. Tiles 0 to 3 form the north row, upright,
# and tiles 4 to 7 the south row, mirrored so that the long edge with the
# buses faces the spine in both rows.
proc strap_value {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIEHI* [[[$iterm getInst] getMaster] getName]]
    }
  }
  error "[$inst getName]/$pin is not tied"
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "altay_tile"} continue
  set number 0
  foreach bit {2 1 0} {
    set number [expr {2 * $number + [strap_value $inst "tile_id\[$bit\]"]}]
  }
  if {[dict exists $tiles $number]} {
    error "tiles [dict get $tiles $number] and [$inst getName] both have tile_id $number"
  }
  dict set tiles $number $inst
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] altay_tile instances, expected 8"
}

dict for {number inst} $tiles {
  set x [expr {$end_margin + ($number % 4) * $tile_pitch}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_tile_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_tile_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile %d %s at (%.3f %.3f) %s" $number [$inst getName] \
    [expr {[$box xMin] * $micron}] [expr {[$box yMin] * $micron}] [$inst getOrient]]
}

# Allocator region
# The allocator's single-cycle loop closes only with its cells close
# together, so they are held in one region at the spine centre, as tall as
# the spine and as wide as their area needs at TOP_ALLOCATOR_DENSITY.
source $::env(TOP_HOOKS)/allocator_group.tcl
set members [dict create]
foreach inst [$block getInsts] {
  if {[string match "u_allocator.*" [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
set members [allocator_grow $block $members]
set allocator_area 0.0
foreach name [dict keys $members] {
  set master [[$block findInst $name] getMaster]
  set allocator_area [expr {$allocator_area + [$master getWidth] * [$master getHeight] * $micron * $micron}]
}
set region_bottom [expr {$spine_bottom + $tile_halo}]
set region_top [expr {$spine_top - $tile_halo}]
set region_width [round_up [expr {$allocator_area / $::env(TOP_ALLOCATOR_DENSITY) / ($region_top - $region_bottom)}] $origin_step]
set region_left [round_up [expr {($die_width - $region_width) / 2}] $origin_step]
set region_right [expr {$region_left + $region_width}]

set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block allocator]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
  [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region allocator]
foreach name [dict keys $members] {
  $group addInst [$block findInst $name]
}
puts [format "allocator region %.3f to %.3f by %.3f to %.3f um, %d cells, %.1f um2" \
  $region_left $region_right $region_bottom $region_top [dict size $members] $allocator_area]
set region_file [open $::env(RESULTS_DIR)/allocator_region.txt w]
puts $region_file [format "%.3f %.3f %.3f %.3f" $region_left $region_bottom $region_right $region_top]
close $region_file

# Rows
# Cells go only in the edge strips for the port buffers and in the spine.
# Channels and tile rows keep no rows.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] * $micron}]
  set top [expr {[$box yMax] * $micron}]
  set keep 0
  foreach range $row_bands {
    lassign $range low high
    if {$bottom >= $low - 1e-3 && $top <= $high + 1e-3} { set keep 1 }
  }
  if {!$keep} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows kept [llength [$block getRows]], removed $removed"

# Link and tile scan ports
# Each port bit sits on the die edge straight above (north row) or below
# (south row) the tile pin that it feeds, on the same M5 track.
set pin_depth 0.384
set vertical_size [list 0.024 $pin_depth]
set master [[lindex [dict values $tiles] 0] getMaster]
set tile_bits [dict create]
foreach mterm [$master getMTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
    dict incr tile_bits $base
  }
}

set placed 0
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index -1
  }
  if {[regexp {^(rx_|tx_|scan_in|scan_out)} $base] && [dict exists $tile_bits $base]
      && $index < 8 * [dict get $tile_bits $base]} {
    set width [dict get $tile_bits $base]
    set number [expr {$index / $width}]
    set iterm [[dict get $tiles $number] findITerm "$base\[[expr {$index % $width}]\]"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 * $micron}]
    set y [expr {$number < 4 ? $die_height : 0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $vertical_size -force_to_die_boundary
    incr placed
  } elseif {$name eq "clk"} {
    # clock enters through the channel between tiles 1 and 2
    set x [expr {$end_margin + 2 * $tile_pitch - $channel / 2}]
    place_pin -pin_name clk -layer M5 -location [list $x $die_height] -pin_size $vertical_size -force_to_die_boundary
    incr placed
  } else {
    lappend west_ports $name
  }
}

# Test, reset and position ports on the west end of the spine, centred on it
set west_pitch 2.16
set west_ports [lsort -dictionary $west_ports]
set y [expr {($spine_bottom + $spine_top) / 2 - $west_pitch * ([llength $west_ports] - 1) / 2}]
foreach name $west_ports {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
  incr placed
}
puts "ports placed $placed of [llength [$block getBTerms]], [llength $west_ports] on the west end"
