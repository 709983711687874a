# Scan swap of the top's flops, keeping the allocator's in their group
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# The swap makes each flop anew, outside any group.
set block [ord::get_db_block]
set group [$block findGroup allocator]
set regrouped 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [string match "u_allocator.*" [$inst getName]]} {
    $group addInst $inst
    incr regrouped
  }
}
puts "allocator group: $regrouped scan flops put back, [llength [$group getInsts]] in all"
