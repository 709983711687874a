# Tile pins, bit-major on the spine edge and by the same columns on the link edge

# The flow sources this inside a procedure, so the procedures below take
# everything as arguments.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set edge_keepout 2.0
set pin_pitch 0.096

proc layer_tracks {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
}

# Slots on every second M5 track, with an M3 track between them when dense.
proc edge_slots {low high dense} {
  set m3_tracks [layer_tracks M3]
  set m3_pitch [expr {[lindex $m3_tracks 1] - [lindex $m3_tracks 0]}]
  set slots {}
  set index 0
  foreach x [layer_tracks M5] {
    if {$x < $low || $x > $high} continue
    if {$index % 2 == 0} {
      lappend slots [list $x M5]
    } elseif {$dense} {
      set nearest [expr {int(round(($x - [lindex $m3_tracks 0]) / $m3_pitch))}]
      lappend slots [list [lindex $m3_tracks $nearest] M3]
    }
    incr index
  }
  return $slots
}

# Groups of {target_x pins} go on consecutive slots, each centred on its target.
proc place_edge {groups slots spacing y} {
  set next 0
  set layers [dict create M3 0 M5 0]
  foreach group [lsort -real -index 0 $groups] {
    lassign $group target pins
    set first_x [expr {$target - ([llength $pins] - 1) * $spacing / 2}]
    set start $next
    while {$start < [llength $slots] && [lindex $slots $start 0] < $first_x} {
      incr start
    }
    set start [expr {min($start, [llength $slots] - [llength $pins])}]
    if {$start < $next} {
      error "Tile pins: the edge at y=$y has no room for [lindex $pins 0]"
    }
    foreach pin $pins {
      lassign [lindex $slots $start] x layer
      if {$layer eq "M5"} {
        set size {0.024 0.4}
      } else {
        set size {0.018 0.4}
      }
      place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
      dict incr layers $layer
      incr start
    }
    set next [expr {$start + 1}]
  }
  puts "Tile pins at y=$y: M5 [dict get $layers M5], M3 [dict get $layers M3]"
}

proc bus_in_bits {first_bus last_bus bit} {
  set names {}
  for {set bus $first_bus} {$bus <= $last_bus} {incr bus} {
    lappend names "bus_in\[[expr {74 * $bus + $bit}]\]"
  }
  return $names
}

proc link_bit {side port bit} {
  if {$bit < 72} {
    return "${side}_data\[[expr {72 * $port + $bit}]\]"
  }
  if {$bit == 72} {
    return "${side}_head\[$port\]"
  }
  return "${side}_tail\[$port\]"
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# control pins, port by port, at the west end of both edges
set south_blocks {}
set north_blocks {}
foreach port {0 1} {
  set south [list "req_valid\[$port\]" "req_head\[$port\]" "req_tail\[$port\]" "req_class\[$port\]"]
  lappend south {*}[bits req_vc [expr {2 * $port}] 2] {*}[bits req_route [expr {5 * $port}] 5]
  lappend south "grant_valid\[$port\]" {*}[bits grant_vc [expr {2 * $port}] 2]
  lappend south "sel_valid\[$port\]" {*}[bits sel_input [expr {4 * $port}] 4]
  lappend south {*}[bits sel_vc [expr {2 * $port}] 2] {*}[bits credit_out [expr {4 * $port}] 4]
  lappend south "drop\[$port\]" "port_enable\[$port\]"
  lappend south_blocks $south

  set north [list "rx_valid\[$port\]" {*}[bits rx_vc [expr {2 * $port}] 2]]
  lappend north {*}[bits rx_credit [expr {4 * $port}] 4]
  lappend north "tx_valid\[$port\]" {*}[bits tx_vc [expr {2 * $port}] 2]
  lappend north {*}[bits tx_credit [expr {4 * $port}] 4]
  lappend north_blocks $north
}
set south [concat [bits congested 0 16] [bits link_enable 0 14] [bits node_x 0 3] [bits node_y 0 3]]
lappend south {*}[bits tile_id 0 3] idle rst_n
lappend south_blocks $south
set control_south [concat {*}$south_blocks]

# bit columns over the width east of the control block
set columns_start [expr {$edge_keepout + ([llength $control_south] + 2) * $pin_pitch}]
set column_pitch [expr {($width - $edge_keepout - $columns_start) / 74}]
set dense [expr {18 * $pin_pitch > $column_pitch - 2 * $pin_pitch}]
puts "Tile pins: bit column pitch [format %.3f $column_pitch] um, M3 between M5 pins: $dense"

set south_spacing [expr {$dense ? $pin_pitch / 2 : $pin_pitch}]

# Each block of control pins starts on a 2 um step. The gaps between blocks
# take M5 strap pairs over the control logic, which holds the clock root's
# leaf buffers.
set block_step 2.0
set south_groups {}
set north_groups {}
foreach {groups blocks spacing} [list south_groups $south_blocks $south_spacing north_groups $north_blocks $pin_pitch] {
  set index 0
  foreach pins $blocks {
    set left [expr {$edge_keepout + $index * $block_step}]
    lappend $groups [list [expr {$left + ([llength $pins] - 1) * $spacing / 2}] $pins]
    incr index
  }
}
for {set bit 0} {$bit < 74} {incr bit} {
  set centre [expr {$columns_start + ($bit + 0.5) * $column_pitch}]
  set pins [bus_in_bits 0 7 $bit]
  lappend pins "bus_out\[$bit\]" "bus_out\[[expr {74 + $bit}]\]" {*}[bus_in_bits 8 15 $bit]
  lappend south_groups [list $centre $pins]
  lappend north_groups [list $centre [list [link_bit rx 0 $bit] [link_bit tx 0 $bit] \
    [link_bit rx 1 $bit] [link_bit tx 1 $bit]]]
}

# Clock and scan enable go near the middle of the spine edge. The chains end
# on the link edge, which faces the die edge and its scan ports, each at the
# two ends of its quarter of the tile.
lappend south_groups [list [expr {$width / 2}] [list clk scan_en]]
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {max($columns_start, $width * $chain / $chains)}]
  set right [expr {$width * ($chain + 1) / $chains - 3 * $edge_keepout}]
  lappend north_groups [list $left [list "scan_in\[$chain\]"]]
  lappend north_groups [list $right [list "scan_out\[$chain\]"]]
}

place_edge $south_groups [edge_slots $edge_keepout [expr {$width - $edge_keepout}] $dense] $south_spacing 0
place_edge $north_groups [edge_slots $edge_keepout [expr {$width - $edge_keepout}] 0] $pin_pitch $height

# Every signal port must have a place now. Pins are fixed, because the flow's
# own pin placer runs again in the placement stage.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  error "Tile pins without a place: $unplaced"
}
