# Static drop of one level at a scaled current, run by shift_ir.sh and functional_ir.sh

proc fail {message} {
  puts "ir: ERROR $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Names are compared without the escapes that Verilog and odb put before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set level $::env(IR_LEVEL)
set scale $::env(IR_SCALE)
set out $::env(IR_OUT)
file mkdir $out

# No Liberty is read. With it loaded, set_pdnsim_inst_power gave nodes of
# the tile's first rows below ground (143% drop) where the same figures
# without it gave 4.8%, in line with the timer's own power.
if {[catch {read_db $::env(IR_ODB)} message]} {
  fail "cannot read $::env(IR_ODB): $message"
}
set block [ord::get_db_block]

# powered cells and tiles, by plain name
set cells [dict create]
set tiles [dict create]
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict set tiles [plain [$inst getName]] $inst
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    dict set cells [plain [$inst getName]] $inst
  } else {
    dict set physical [plain [$inst getName]] $inst
  }
}
if {[dict size $cells] == 0} {
  fail "$::env(IR_ODB) holds no standard cells"
}
if {$level eq "top" && [dict size $tiles] != 8} {
  fail "the top holds [dict size $tiles] tiles, expected 8"
}
if {$level eq "tile" && [dict size $tiles] != 0} {
  fail "the tile holds blocks"
}

# tile number from the instance name, g_tile[t].u_tile
proc tile_number {name} {
  if {![regexp {g_tile\[(\d+)\]} $name -> number]} {
    fail "cannot tell the tile number of $name"
  }
  return $number
}

# Instance powers in watts from a file: copy, instance, watts. The tile
# takes the copy that draws the most, the top its own cells and each copy's
# sum.
set power [dict create]
if {[catch {open $::env(IR_POWER)} stream]} {
  fail "cannot read $::env(IR_POWER)"
}
set copy_total [dict create]
set copy_cells [dict create]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {$line_number == 1 && [string match copy* $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    fail "$::env(IR_POWER) line $line_number is not copy, instance, watts: $line"
  }
  lassign $fields copy name watts
  dict set copy_cells $copy $name $watts
  if {![dict exists $copy_total $copy]} {
    dict set copy_total $copy 0.0
  }
  dict set copy_total $copy [expr {[dict get $copy_total $copy] + $watts}]
}
close $stream
if {$level eq "tile"} {
  set worst ""
  dict for {copy total} $copy_total {
    if {$copy ne "top" && ($worst eq "" || $total > [dict get $copy_total $worst])} {
      set worst $copy
    }
  }
  if {$worst eq ""} {
    fail "$::env(IR_POWER) has no tile copy"
  }
  puts [format "ir: tile cells of %s, the copy that draws most (%.3f mW)" $worst \
    [expr {1e3 * [dict get $copy_total $worst]}]]
  set power [dict get $copy_cells $worst]
} else {
  if {![dict exists $copy_cells top]} {
    fail "$::env(IR_POWER) has no top cells"
  }
  set power [dict get $copy_cells top]
  dict for {name inst} $tiles {
    if {![dict exists $copy_total $name]} {
      fail "$::env(IR_POWER) has no cells of tile $name"
    }
    dict set power $name [dict get $copy_total $name]
  }
}

# Every powered cell must have a figure, and every figure a cell.
set missing {}
dict for {name inst} $cells {
  if {![dict exists $power $name]} { lappend missing $name }
}
if {[llength $missing]} {
  fail "[llength $missing] cells have no power, such as [lrange $missing 0 4]"
}
set unknown {}
dict for {name watts} $power {
  if {![dict exists $cells $name] && ![dict exists $tiles $name] && ![dict exists $physical $name]} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] instances in the power figures are not in $::env(IR_ODB), such as [lrange $unknown 0 4]"
}

# The platform gives M8 and M9 no resistance. They take M7's 0.4 ohm a
# square, as in the top's own drop run, which is also what sign-off assumes.
# Without Liberty the command's units are ohm and metre, so the value is
# given in kohm per um, as the flow's session reads it.
if {$level eq "top"} {
  set_cmd_units -resistance kohm -distance um
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
}

# sources: the bumps at the top, the M6 supply pins on the tile
set supply [env_or IR_SUPPLY 0.7]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
if {$level eq "top"} {
  set ::env(TOP_REPORTS) $out
  source $::env(IR_BUMPS_TCL)
}

proc analyze {label} {
  global level out supply
  foreach net_name {VDD VSS} {
    set voltages $out/${label}_$net_name.voltage.csv
    set arguments [list -net $net_name -voltage_file $voltages -error_file $out/${label}_$net_name.error.rpt]
    if {$level eq "top"} {
      lappend arguments -vsrc $out/$net_name.vsrc
    }
    analyze_power_grid {*}$arguments

    # worst drop over every node of the net
    set stream [open $voltages]
    gets $stream
    set worst 0.0
    set place ""
    set nodes 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields end]
      set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $worst} {
        set worst $drop
        set place [format "%s %s (%s, %s)" [lindex $fields 0] [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
      }
      incr nodes
    }
    close $stream
    if {$nodes == 0} {
      fail "no nodes in $voltages"
    }
    puts [format "ir: %s %s %s drop %.2f mV %.3f%% at %s" $level $label $net_name [expr {1e3 * $worst}] \
      [expr {100.0 * $worst / $supply}] $place]
  }
}

# PSM puts a tile's whole current on one node of its supply pins, so the
# drop right at a tile is pessimistic. The summary names the worst node.
proc apply_power {figures} {
  global cells tiles
  set total 0.0
  foreach group [list $cells $tiles] {
    dict for {name inst} $group {
      set watts [expr {[dict exists $figures $name] ? [dict get $figures $name] : 0.0}]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set total [expr {$total + $watts}]
    }
  }
  return $total
}

if {[env_or IR_GROUPS 0] && $level eq "top"} {

  # One shift group at a time: its two tiles, and for group 0 the top's own
  # cells, draw their scaled power. Everything else draws nothing.
  for {set group 0} {$group < 4} {incr group} {
    set figures [dict create]
    if {$group == 0} {
      dict for {name inst} $cells {
        dict set figures $name [expr {$scale * [dict get $power $name]}]
      }
    }
    dict for {name inst} $tiles {
      if {[tile_number $name] % 4 == $group} {
        dict set figures $name [expr {$scale * [dict get $power $name]}]
      }
    }
    set total [apply_power $figures]
    puts [format "ir: top group%d current %.2f mA (%.3f mW)" $group [expr {1e3 * $total / $supply}] [expr {1e3 * $total}]]
    analyze group$group
  }

} else {

  set base 0.0
  set figures [dict create]
  dict for {name watts} $power {
    set base [expr {$base + $watts}]
    dict set figures $name [expr {$scale * $watts}]
  }
  set total [apply_power $figures]
  puts [format "ir: %s power %.3f mW, scaled by %s to %.3f mW" $level [expr {1e3 * $base}] $scale [expr {1e3 * $total}]]
  analyze scaled
}
puts "ir: $level done"
