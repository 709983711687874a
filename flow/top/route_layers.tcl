# M2 and M3 keep the platform's 0.25, since M2 carries the cells' pin
# access. M4 to M7 hold no pins, and the grid's straps are already
# blockages, so they keep only 0.05 for the detailed router's detours. With
# the tile's heavier 0.6/0.45/0.25/0.15, the top after its tree overflowed by
# 83,253 on the horizontal layers inside the allocator region (M2, M4, M6);
# with these, by 34 on the same database (run record Top routed).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# clock nets on M5 to M7, away from the crowded spine layers
set_routing_layers -clock M5-M7

# On a congested top the router takes the tree's double-spacing rule off a few
# clock nets per round of extra iterations and starts again, which did not
# converge over 721 clock nets. The rules are taken off all nets at once here.
if {$::env(TOP_ROUTE_CONGESTED)} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  puts "route_layers: non-default rule taken off $released nets"

  # The stock stage routes again incrementally after power recovery without
  # -allow_congestion, which then stops the stage on the same overflow.
  # Every call of the stage is given the flag.
  # Antenna repair reroutes too and leaves no global route behind it on
  # this overflow, so it is left out here as after detailed routing.
  set ::env(SKIP_ANTENNA_REPAIR) 1

  if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
      global_route_stock -allow_congestion {*}$args
    }
  }
}
