# Scan outputs get a port buffer here, because the chains were stitched to
# them after the flow had buffered the ports.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set chain_net [$bterm getNet]
  set port_net [odb::dbNet_create $block ${name}_port]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}] \
    [expr {[$core yMax] - [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
}

# setup repair ahead of detailed placement
repair_timing_helper -setup

# Port and repair buffers come in after the grid was connected, so their
# supply pins need connecting again.
global_connect
