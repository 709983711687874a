# The tree builder delays the ungated branch (the edge registers) to match
# the registers behind the clock gates at the slow corner, with a chain of
# LVT delay buffers. Those speed up less than the RVT clock gates from the
# slow to the fast corner, so at the fast corner the edge registers came
# 17 ps late and every input into them missed hold. The chain is therefore
# made RVT, like the gates, and shortened from its end while the ungated
# branch stays more than half a buffer late, averaged over both corners.

source /opt/signoff/sdc.tcl

proc clock_driver_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return ""
}

# {corner {gated ungated}}: mean register latency of each branch in ps
proc clock_branch_means {} {
  set sums {}
  set counts [dict create gated 0 ungated 0]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set branch [expr {[clock_driver_gate [$inst findITerm CLK]] eq "" ? "ungated" : "gated"}]
    dict incr counts $branch
    dict for {corner time} $corners {
      dict set sums $corner $branch [expr {[sta::time_sta_ui $time] + \
        ([dict exists $sums $corner $branch] ? [dict get $sums $corner $branch] : 0.0)}]
    }
  }
  set means {}
  dict for {corner branches} $sums {
    dict for {branch sum} $branches {
      dict set means $corner $branch [expr {$sum / [dict get $counts $branch]}]
    }
  }
  return $means
}

# delay buffers in a chain from the clock port
proc clock_delay_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match delaybuf_* [$inst getName]] && [[$term getMTerm] getName] eq "A"} { set next $inst }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# the chain in RVT
set chain [clock_delay_chain]
foreach buffer $chain {
  set master [[ord::get_db] findMaster [regsub {_L$} [[$buffer getMaster] getName] _R]]
  if {$master ne "NULL"} { $buffer swapMaster $master }
}
estimate_parasitics -placement

# {corner ps}: clock arrival at a pin, midway between early and late
proc clock_pin_latency {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [dict map {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
    sta::time_sta_ui $time
  }]
}

while {[llength $chain]} {
  set means [clock_branch_means]
  set buffer [lindex $chain end]
  set name [$buffer getName]
  set input_latency [clock_pin_latency $name/A]
  set output_latency [clock_pin_latency $name/Y]
  set late 0.0
  set step 0.0
  dict for {corner branches} $means {
    set offset [expr {[dict get $branches ungated] - [dict get $branches gated]}]
    puts [format "Clock branches at the %s corner: gated %.1f ps, ungated %.1f ps, ungated later by %.1f ps" \
      $corner [dict get $branches gated] [dict get $branches ungated] $offset]
    set late [expr {$late + $offset / [dict size $means]}]
    set step [expr {$step + ([dict get $output_latency $corner] - [dict get $input_latency $corner]) / [dict size $means]}]
  }
  if {$late <= $step / 2} break

  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $buffer} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  puts [format "Removed %s of %.1f ps" $name $step]
  set chain [lrange $chain 0 end-1]
  estimate_parasitics -placement
}
