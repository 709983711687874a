# The top's own chains by location, after global placement

set block [ord::get_db_block]
set chains $::env(TOP_SCAN_CHAINS)
set first_port $::env(TOP_SCAN_FIRST)

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "top scan stitch: $count scan flops for $chains chains"
}

# Ribbons
# Chain c runs east along ribbon 2c and back west along ribbon 2c+1, so both
# of its ends lie at the west end beside its ports. The flops are cut at
# their median y into two halves, and each half into ribbons of equal count
# by y rank within 20 um columns. A ribbon thus follows the bus stage rows
# along the spine edges and holds a sixth of the spine's height in the
# allocator region.
set flops [lsort -integer -index 1 $flops]
set halves [list [lrange $flops 0 [expr {$count / 2 - 1}]] [lrange $flops [expr {$count / 2}] end]]
set column [ord::microns_to_dbu 20.0]
set ranked {}
foreach half {0 1} {
  set members [lindex $halves $half]
  set west [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 0}]]
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr {([lindex $flop 0] - $west) / $column}] $flop
  }
  foreach stack [dict values $columns] {
    set size [llength $stack]
    set position 0
    foreach flop [lsort -integer -index 1 $stack] {
      lappend ranked [list $half [expr {($position + 0.5) / $size}] {*}$flop]
      incr position
    }
  }
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -real -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set ribbons {}
for {set ribbon 0} {$ribbon < 2 * $chains} {incr ribbon} {
  set part [lrange $ranked [expr {$ribbon * $count / (2 * $chains)}] [expr {($ribbon + 1) * $count / (2 * $chains) - 1}]]
  lappend ribbons [lmap flop $part {lrange $flop 2 4}]
}

# A ribbon is walked in x-bands about 2.5 um wide, alternately up and down.
# Ribbons in the allocator region are about 15 um tall, and there that band
# width gives about the shortest walk.
proc snake {ribbon eastward upward} {
  set ribbon [lsort -integer -index 0 $ribbon]
  set west [lindex $ribbon 0 0]
  set east [lindex $ribbon end 0]
  set bands [expr {max(1, int(round([ord::dbu_to_microns [expr {$east - $west}]] / 2.5)))}]
  set band_width [expr {double($east - $west + 1) / $bands}]
  set banded [dict create]
  foreach flop $ribbon {
    dict lappend banded [expr {min($bands - 1, int(([lindex $flop 0] - $west) / $band_width))}] $flop
  }
  set order {}
  for {set step 0} {$step < $bands} {incr step} {
    set band [expr {$eastward ? $step : $bands - 1 - $step}]
    if {[dict exists $banded $band]} {
      lappend order {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 1 [dict get $banded $band]]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# altay_rtr top chains, every stage inverts (SDFH QN to SI)"
puts $chain_file "# port position instance"

proc is_last_forbidden {inst} {
  foreach pattern [env_var_or_empty SCAN_NO_END] {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Critical flops
# Every hop loads the QN of its flop, which also drives functional logic. A
# flop whose QN has negative slack here is given as successor the nearest
# flop of its chain that is nearer than its own successor, neither critical
# nor behind a critical flop, and not a chain end. The worst flops choose
# first.
set critical [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == QN"] {
  set slack [get_property $pin slack_max]
  if {$slack < 0} {
    dict set critical [[sta::sta_to_db_pin $pin] getInst] $slack
  }
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]

  # out east, back west from whichever end of the return's first band is nearer
  set out [snake [lindex $ribbons [expr {2 * $chain}]] 1 1]
  set back [snake [lindex $ribbons [expr {2 * $chain + 1}]] 0 1]
  set back_down [snake [lindex $ribbons [expr {2 * $chain + 1}]] 0 0]
  if {[distance [lindex $out end] [lindex $back_down 0]] < [distance [lindex $out end] [lindex $back 0]]} {
    set back $back_down
  }
  set walk [concat $out $back]

  # hops of critical flops
  set head [lindex $walk 0 2]
  set tail [lindex $walk end 2]
  set place [dict create]
  set next [dict create]
  set previous [dict create]
  foreach flop $walk {
    dict set place [lindex $flop 2] [lrange $flop 0 1]
  }
  foreach from [lrange $walk 0 end-1] to [lrange $walk 1 end] {
    dict set next [lindex $from 2] [lindex $to 2]
    dict set previous [lindex $to 2] [lindex $from 2]
  }
  set ranked_critical {}
  foreach flop $walk {
    set inst [lindex $flop 2]
    if {$inst ne $tail && [dict exists $critical $inst]} {
      lappend ranked_critical [list [dict get $critical $inst] $inst]
    }
  }
  set moves 0
  foreach entry [lsort -real -index 0 $ranked_critical] {
    set inst [lindex $entry 1]
    set here [dict get $place $inst]
    set nearest [distance $here [dict get $place [dict get $next $inst]]]
    set chosen ""
    dict for {candidate at} $place {
      if {$candidate eq $inst || $candidate eq $head || $candidate eq $tail} continue
      if {[dict exists $critical $candidate] || [dict exists $critical [dict get $previous $candidate]]} continue
      set gap [distance $here $at]
      if {$gap < $nearest} {
        set nearest $gap
        set chosen $candidate
      }
    }
    if {$chosen eq ""} continue
    set before [dict get $previous $chosen]
    set after [dict get $next $chosen]
    dict set next $before $after
    dict set previous $after $before
    set after [dict get $next $inst]
    dict set next $inst $chosen
    dict set previous $chosen $inst
    dict set next $chosen $after
    dict set previous $after $chosen
    incr moves
  }
  set order [list $head]
  while {[dict exists $next [lindex $order end]]} {
    lappend order [dict get $next [lindex $order end]]
  }
  if {[llength $order] != [llength $walk]} {
    error "top scan stitch: chain $port lost flops when its critical hops were shortened"
  }
  puts "top scan stitch: chain $port, [llength $ranked_critical] critical flops, $moves given a nearer successor"

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_last_forbidden [lindex $order $last]]} { incr last -1 }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan_in, behind its port buffer if the flow put one there
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set in_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  [[lindex $order 0] findITerm SI] connect $in_net

  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    set qn [$previous findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$previous getName]_scan"]
    }
    [$next findITerm SI] connect [$qn getNet]
  }

  # The RTL ties these scan_out bits low. The last QN replaces the tie.
  set last_flop [lindex $order end]
  set qn [$last_flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "[$last_flop getName]_scan"]
  }
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set target $out_term
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set target [[$iterm getInst] findITerm A]
      set out_net [$target getNet]
    }
  }
  $target disconnect
  $target connect [$qn getNet]
  set loads [llength [$out_net getBTerms]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    foreach iterm [$out_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $out_net
  }

  set position 0
  foreach flop $order {
    puts $chain_file "$port [incr position] [$flop getName]"
  }
  lappend lengths [llength $order]
}
close $chain_file
puts "top scan stitch: chains of $lengths flops on scan_in\[$first_port\] onwards"
