# Allocator group membership, shared by the floorplan and the placement hooks
#
# Synthesis flattens the top, so only the allocator's registers keep the
# u_allocator prefix. A cell belongs to the allocator when every load of its
# outputs does, which takes in the loop's logic and, after repair, its
# buffer trees, but leaves out anything that also feeds the rest of the top.

proc allocator_loads_inside {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {![dict exists $members [[$load getInst] getName]]} { return 0 }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc allocator_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} { return 0 }
  return [expr {[$master getType] eq "CORE"}]
}

# Grow the member set backwards from its cells' input nets.
proc allocator_grow {block members} {
  set work {}
  foreach name [dict keys $members] {
    lappend work [$block findInst $name]
  }
  for {set next 0} {$next < [llength $work]} {incr next} {
    set inst [lindex $work $next]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set candidate [$driver getInst]
        set name [$candidate getName]
        if {[dict exists $members $name] || ![allocator_candidate $candidate]} continue
        if {[allocator_loads_inside $candidate $members]} {
          dict set members $name 1
          lappend work $candidate
        }
      }
    }
  }
  return $members
}
