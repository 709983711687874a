# Buffer trees for the top's high-fanout signal nets, before repair_design
#
# The core reset register drives the synchronous reset of about 7,000
# registers. Left to repair_design, the net got a serial chain of 17
# BUFx16f (slew repair) or of BUFx2 (fanout repair), and its farthest loads
# read 1.3 ns after the clock edge (top-37 placed: -481.3 ps at SS, 20 of
# the worst endpoints and about 1,100 others). Here every signal net with
# more than FANOUT_TREE_MIN loads gets a balanced tree instead: its loads
# are split by position into groups of at most FANOUT_TREE_GROUP (halving
# the longer side of their box each time), each group gets a buffer at
# its centre, and the buffers' inputs are grouped again in the same way
# until the driver is left with one group. repair_design then sees only
# nets of a group's size and repairs what their wires still need.

set tree_min $::env(FANOUT_TREE_MIN)
set tree_group $::env(FANOUT_TREE_GROUP)
set tree_cell $::env(FANOUT_TREE_CELL)
set block [ord::get_db_block]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]

# pins with their positions in um: {pin x y}
proc fanout_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_tree_split [lrange $sorted $half end] $limit]]
}

proc fanout_tree_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  upvar micron micron
  return [list $pin [expr {$x * $micron}] [expr {$y * $micron}]]
}

set trees 0
set buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr cell_loads
    }
  }
  if {$cell_loads <= $tree_min} continue
  set name [$net getName]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != $cell_loads} {
    error "fanout_trees.tcl: net $name has $cell_loads cell loads in the database and [llength $loads] in the timer"
  }
  set level_loads [lmap pin $loads {fanout_tree_place $pin}]
  set level 0
  while {[llength $level_loads] > $tree_group} {
    set next {}
    foreach group [fanout_tree_split $level_loads $tree_group] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set members [llength $group]
      set location [list [expr {$x / $members}] [expr {$y / $members}]]
      set buffer [insert_buffer -buffer_cell $tree_cell -load_pins [lmap item $group {lindex $item 0}] \
        -location $location -buffer_name fanout_tree]
      incr buffers
      lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] {*}$location]
    }
    set level_loads $next
    incr level
  }
  puts [format "fanout tree: %s, %d loads, %d levels" $name [llength $loads] $level]
  incr trees
}
puts "fanout trees: $trees nets, $buffers $tree_cell"
