# Enable logic and registers of the root clock gates, after the tree

# The flow sources this inside a procedure, and the procedures below read
# these four tables, so they are global.
global gate_of_pin registers starts leaves

set block [ord::get_db_block]
set micron [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc output_pins {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

proc data_pins {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
}

proc pin_owner {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# input pins on the nets of a cell's outputs, "" for a port
proc load_pins {name} {
  set loads {}
  foreach net [get_nets -quiet -of_objects [output_pins $name]] {
    if {[llength [get_ports -quiet -of_objects $net]]} { lappend loads "" }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads [get_full_name $pin]
    }
  }
  return $loads
}

# worst clock arrival at a pin over the corners, in ps
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [dict values [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]]
  return [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
}

# root gates: clock gates with no other gate ahead of them
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set ahead 0
  foreach other [get_fanin -to [get_pins $name/CLK] -flat -only_cells] {
    if {[get_full_name $other] ne $name && [string match ICG* [get_property $other ref_name]]} { set ahead 1 }
  }
  if {!$ahead} { lappend gates $name }
}
if {![llength $gates]} {
  error "clock root enables: no clock gate on the ungated clock"
}

# gate inputs and the registers that launch into them
set gate_of_pin {}
set starts {}
foreach gate $gates {
  foreach pin [data_pins $gate] {
    dict set gate_of_pin [get_full_name $pin] $gate
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[get_property $start is_clock]} { dict set starts [pin_owner $start] [get_property $start lib_pin_name] }
    }
  }
}

# the gates that a cell reaches, through the registers that it feeds when
# it reaches none itself
proc reached_gates {name} {
  set reached {}
  set ends [lmap pin [get_fanout -from [output_pins $name] -endpoints_only -flat] {get_full_name $pin}]
  foreach end [concat $ends [load_pins $name]] {
    if {[dict exists $::gate_of_pin $end]} { dict set reached [dict get $::gate_of_pin $end] 1 }
  }
  if {![dict size $reached]} {
    foreach end $ends {
      set fed [regsub {/[^/]+$} $end ""]
      if {[dict exists $::registers $fed] && $fed ne $name} {
        foreach gate [reached_gates $fed] { dict set reached $gate 1 }
      }
    }
  }
  return [dict keys $reached]
}

proc gate_centre {gate} {
  set box [[sta::sta_to_db_inst [get_cells $gate]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {x y}: the middle of the gates reached, in database units
proc target {name} {
  set reached [reached_gates $name]
  set xs [lmap gate $reached {lindex [gate_centre $gate] 0}]
  set ys [lmap gate $reached {lindex [gate_centre $gate] 1}]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

# Clock for the moved registers
# A moved register stays on the ungated tree that the tree builder balanced
# it on and takes, through a small buffer, the leaf nearest to its new place
# that is not later than its own. It is not put on the gate branch: in shift
# mode clk reaches only the 60-odd registers of the root, so an earlier
# clock on four of them moves the mean arrival that every port budget is
# referenced to (by 21 ps).
proc clock_nets_above {gate} {
  set net [[[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK] getNet]
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# leaves: nets of the ungated tree that clock registers, with their arrival
set leaves {}
set nets [lrange [clock_nets_above [lindex $gates 0]] end end]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential]} {
      if {![string match ICG* [[$inst getMaster] getName]] && [net_driver $net] ne ""} {
        dict set leaves $net [clock_arrival [get_full_name [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]]
      }
    } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

# the leaf for a register moved to {x y}
proc leaf_for {name x y} {
  set own [clock_arrival $name/[dict get $::starts $name]]
  set ranked {}
  dict for {net arrival} $::leaves {
    if {$arrival > $own} continue
    lassign [[[net_driver $net] getInst] getLocation] leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
  }
  return [lindex [lsort -real -index 0 $ranked] 0 1]
}

# Enable registers that move
# A register moves only when it feeds nothing but gate inputs and other
# moving registers, so that no other path changes (test_mode drives the
# scan enables, and the sleep registers the configuration unit). Its own
# input must also take the longer wire and any earlier clock of its new
# leaf. After repair_design a spine wire costs about 1 ps/um at the slow
# corner here.
set wire_cost 1.0
set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set registers $starts
set leaf_of {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $registers] {
    set keep 1
    foreach end [get_fanout -from [output_pins $name] -endpoints_only -flat] {
      if {![dict exists $gate_of_pin [get_full_name $end]] && ![dict exists $registers [pin_owner $end]]} { set keep 0 }
    }
    if {$keep} {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      lassign [target $name] x y
      set distance [expr {(abs($x - [lindex [$inst getLocation] 0]) + abs($y - [lindex [$inst getLocation] 1])) * $micron}]
      set leaf [leaf_for $name $x $y]
      dict set leaf_of $name $leaf
      if {$leaf eq ""} {
        set keep 0
      } else {
        set advance [expr {[clock_arrival $name/[dict get $registers $name]] - [dict get $leaves $leaf]}]
        set slack [tcl::mathfunc::min {*}[lmap pin [data_pins $name] {get_property $pin slack_max}]]
        set keep [expr {$slack - $advance - $wire_cost * $distance >= $margin}]
      }
    }
    if {!$keep} {
      dict unset registers $name
      set changed 1
    }
  }
}

# Enable logic: cells whose every load is a gate input, more enable logic
# or the input of a moving register
set data_inputs {}
dict for {name pin} $registers {
  foreach input [data_pins $name] { dict set data_inputs [get_full_name $input] 1 }
}
set logic {}
foreach pin [concat [dict keys $gate_of_pin] [dict keys $data_inputs]] {
  foreach cell [get_fanin -to [get_pins $pin] -flat -only_cells] { dict set logic [get_full_name $cell] 1 }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    dict set logic [pin_owner $driver] 1
  }
}
foreach name [dict keys $logic] {
  if {$name eq "" || $name in $gates || [[[sta::sta_to_db_inst [get_cells $name]] getMaster] isSequential]} {
    dict unset logic $name
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $logic] {
    foreach load [load_pins $name] {
      if {![dict exists $gate_of_pin $load] && ![dict exists $data_inputs $load]
          && ![dict exists $logic [regsub {/[^/]+$} $load ""]]} {
        dict unset logic $name
        set changed 1
        break
      }
    }
  }
}

# Move beside the gates
# The tree builder moves each root gate to the middle of the two tiles that
# it clocks and leaves its enable logic and test-enable tie where placement
# put them, at the west end of the spine, up to 520 um away. A cell shared
# by several gates goes to the middle of them.
foreach name [concat [dict keys $logic] [dict keys $registers]] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set origin [$inst getLocation]
  lassign [target $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[dict exists $registers $name]} {
    puts [format "clock root enables: %s from (%.1f %.1f) to (%.1f %.1f)" $name \
      [expr {[lindex $origin 0] * $micron}] [expr {[lindex $origin 1] * $micron}] [expr {$x * $micron}] [expr {$y * $micron}]]
  }
}

# registers onto their leaves, one buffer a leaf beside its driver
set buffer_cell BUFx2_ASAP7_75t_L
set groups {}
dict for {name pin} $registers {
  dict lappend groups [dict get $leaf_of $name] $name
}
dict for {leaf names} $groups {
  foreach name $names {
    set clock_pin [[sta::sta_to_db_inst [get_cells $name]] findITerm [dict get $registers $name]]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
}
estimate_parasitics -placement
dict for {leaf names} $groups {
  lassign [[[net_driver $leaf] getInst] getLocation] x y
  insert_buffer -buffer_cell $buffer_cell -net [$leaf getName] -load_pins [lmap name $names {get_pins $name/[dict get $registers $name]}] \
    -location [list [expr {$x * $micron}] [expr {$y * $micron}]] -buffer_name enable_clock_buffer -net_name enable_clock
  puts "clock root enables: [llength $names] registers clocked from [$leaf getName] through a $buffer_cell"
}
puts "clock root enables: [llength $gates] gates, [dict size $logic] cells of enable logic\
  and [dict size $registers] of [dict size $starts] enable registers moved"

detailed_placement
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
