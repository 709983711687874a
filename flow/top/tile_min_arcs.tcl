# The tiles' shortest clock-to-output delays, as the minimum delay of their
# views' clock-to-output arcs
#
# A tile's Liberty view (write_timing_model) has one arc from clk to each
# output, the longest path's: at FF 545 ps to bus_out[123], whose shortest
# path takes 266 ps. Hold at the top then reads the longest path, and routed
# top-31 met hold on the views while flat timing of both netlists found
# 1,282 top endpoints behind tile outputs missing it by up to 96.4 ps.
# flow/scripts/write_min_arcs.tcl writes each output's earliest rise and
# fall from clk at SS and at FF on the routed tile; here they are assigned
# to every tile's arcs as their minimum delay, at the corner they belong to.
# The maximum stays with the Liberty tables, so setup is unchanged.
#
# Sign-off times the views as written; this serves the flow's hold repair.

# {corner file} pairs, the corner names as in CORNERS
proc tile_min_arcs_assign {files} {
  set assigned 0
  set tiles [get_cells -filter "ref_name == altay_tile"]
  if {[llength $tiles] == 0} {
    error "tile_min_arcs: no altay_tile instance"
  }
  # each tile's pins by port name
  set tile_pins {}
  foreach tile $tiles {
    set pins {}
    foreach pin [get_pins -of_objects $tile] {
      dict set pins [get_property $pin lib_pin_name] $pin
    }
    dict set tile_pins $tile $pins
  }
  foreach {corner file} $files {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set ports 0
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[llength $line] != 3} {
        error "tile_min_arcs: unreadable line in $file: $line"
      }
      lassign $line port rise fall
      foreach tile $tiles {
        set pins [dict get $tile_pins $tile]
        if {![dict exists $pins clk] || ![dict exists $pins $port]} {
          error "tile_min_arcs: [get_full_name $tile] has no pin clk or $port"
        }
        set from [dict get $pins clk]
        set to [dict get $pins $port]
        set_assigned_delay -cell -min -rise -scene $corner -from $from -to $to $rise
        set_assigned_delay -cell -min -fall -scene $corner -from $from -to $to $fall
        incr assigned 2
      }
      incr ports
    }
    if {$ports == 0} {
      error "tile_min_arcs: no output in $file"
    }
    puts "tile_min_arcs: $ports outputs of [llength $tiles] tiles at corner $corner from $file"
  }
  return $assigned
}
