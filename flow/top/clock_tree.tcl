# Clock wires are estimated as M5, where the tree is routed, and not at the
# platform's 51 ohm/um, which would overstate the insertion delay.
set_wire_rc -clock -layer M5

# The root gates (the four group gates and the top's gate) are fixed before
# the tree is built. The tree builder otherwise moves a gate to the centre
# of its sinks and clones it for a far cluster (top-27: the top's gate got
# clone_1_u_clock_root.u_top_gate.u_icg with 837 of its sinks), and the
# shift SDC defines the shift clocks on the gates' own GCLK pins, so a
# clone's registers would be timed on clk in shift mode. The builder leaves
# a gate whose placement is fixed where it is. dont_touch is no use here:
# the builder then cannot connect the gate's clock input to the tree
# (ODB-0370).
set root_gates [get_cells $::env(CLOCK_GATE_ROOTS)]
if {[llength $root_gates] != 5} {
  error "clock_tree.tcl: CLOCK_GATE_ROOTS matches [llength $root_gates] cells, not the 5 root gates"
}
foreach gate $root_gates {
  [sta::sta_to_db_inst $gate] setPlacementStatus FIRM
  puts "root gate [get_full_name $gate] fixed"
}
