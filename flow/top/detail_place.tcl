# Buffers from repair carry no supply pins until connected.
global_connect

# Setup repair on the legalized cells' placement wires at SS, the worst
# endpoints first (TOP_PLACE_REPAIR_TNS percent of the failing endpoints
# beyond the worst path), then legalization again. The tree stage repairs
# only a bounded number of moves at two corners, so the placed top must
# come close: on top-37's placement, repair_design alone left -483.6 ps
# in the allocator's switch allocation loop, and this repair took it to
# -73.7 ps in 262 s. The flow's cell limits apply, which this stage does
# not set for itself.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TOP_PLACE_REPAIR_TNS) -verbose \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
