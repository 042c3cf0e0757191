# gundi_ecp global routing hook

source flow/scripts/global_route_layers.tcl

# Keep clock nets on Metal3 to Metal5, close to the Metal5 estimate that the tree was balanced for
# Metal3 lets a branch enter the bands between the FIFOs, which block Metal4 across their height.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_wire_rc -clock -layer Metal5

# Let the flow's incremental global routes keep the overflow too
# GLOBAL_ROUTE_ARGS reaches only the first call, and the incremental call after power recovery stopped the step
# on the overflow that the first call had been allowed to keep (GRT-0116).
rename global_route flow_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} { lappend args -allow_congestion }
  flow_global_route {*}$args
}

# Move the cells that repair and hold buffering left on nets across a FIFO
source flow/scripts/sram_shadow.tcl
sram_shadow_nets

# Buffer the nets that the moves have lengthened
# With the incremental repair after global routing left out, nothing else would, and a moved cell's nets then
# reached 0.4 pF and 5 ns of slew on unit-drive cells.
estimate_parasitics -placement
repair_design

# Add a diode beside every gate that a stripe drives, then legalise and connect them
source flow/scripts/antenna_diodes.tcl
antenna_diodes_at_block_loads
global_connect
detailed_placement
check_placement
