# The internal scan enable's change in shift mode: every timed path from the
# sequencer's shift flag register, grouped by level (the top, or the tile
# copy whose pin or cell it ends in) and by the kind of endpoint, with the
# count, worst slack and failing endpoints of each group, at setup and hold.
# Sourced by scripts/flat_timing.tcl (both levels flat, in sta) and by
# flow/top/report_scan_enable.tcl (the routed top with the tiles' views).
#
# Kinds: flop_SE (a scan flop's SE pin), gate_test_enable (a clock gate's
# test enable), tile_scan_en (a tile copy's scan_en pin, where the tile is
# a view), other. The shift SDC must be read and the clocks propagated.
#
#   scan_enable_paths PREFIX FLAG TILES REQUIRED ON_ERROR
#
# PREFIX starts each printed line. FLAG is the shift flag register's clock
# pin (u_clock_root.shifting$_DFF_P_/CLK). TILES are the tile copies' full instance
# names. REQUIRED are the kinds that every tile copy must have at setup and
# at hold; a tile copy without one of them is an error. ON_ERROR is a
# command prefix, called with a message, that must not return.

proc scan_enable_paths {prefix flag tiles required on_error} {
  if {$flag eq ""} {
    {*}$on_error "no shift flag register clock pin given"
  }
  set tiles [lsort $tiles]
  foreach {check side} {setup max hold min} {
    set groups [dict create]
    foreach end [find_timing_paths -from $flag -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        {*}$on_error "slack '$slack' of the shift flag's $check path to $name is not a number"
      }
      set level top
      foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} {
          set level $tile
          break
        }
      }
      set cell [get_cells -quiet -of_objects $pin]
      set reference [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
      set pin_name [get_property $pin name]
      if {[string match ICG* $reference]} {
        set kind gate_test_enable
      } elseif {$pin_name eq "SE"} {
        set kind flop_SE
      } elseif {$reference eq "altay_tile" && $pin_name eq "scan_en"} {
        set kind tile_scan_en
      } else {
        set kind other
      }
      set key [list $level $kind]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack 0 $name]
      }
      lassign [dict get $groups $key] count worst failing worst_at
      if {$slack < $worst} {
        set worst $slack
        set worst_at $name
      }
      dict set groups $key [list [incr count] $worst [expr {$failing + ($slack < 0)}] $worst_at]
    }
    foreach tile $tiles {
      foreach kind $required {
        if {![dict exists $groups [list $tile $kind]]} {
          {*}$on_error "no $check path from the shift flag to a $kind endpoint in $tile"
        }
      }
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key level kind
      lassign [dict get $groups $key] count worst failing worst_at
      puts [format "%s scan_enable %s %s %s endpoints %d WNS %.1f ps failing %d at %s" \
        $prefix $check $level $kind $count $worst $failing $worst_at]
    }
  }
}
