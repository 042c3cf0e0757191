# gundi_ecp global routing hook

source flow/scripts/global_route_layers.tcl

# Keep clock nets on Metal3 to Metal5, close to the Metal5 estimate that the tree was balanced for
# Metal3 lets a branch enter the bands between the FIFOs, which block Metal4 across their height.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_wire_rc -clock -layer Metal5

# Move the cells that repair and hold buffering left on nets across a FIFO
source flow/scripts/sram_shadow.tcl
sram_shadow_nets 1

# Buffer the nets that the moves have lengthened
# With the incremental repair after global routing left out, nothing else would, and a moved cell's nets then
# reached 0.4 pF and 5 ns of slew on unit-drive cells. The level's margins apply (config.mk).
estimate_parasitics -placement
repair_design_helper

# Repair setup on the moved and rebuffered nets with placement parasitics, since the flow's repair after global
# routing is left out; hold was repaired after the tree and the moves leave registers and clock nets alone.
repair_timing_helper -setup

# Add a diode beside every gate that a stripe drives, then legalise and connect them
source flow/scripts/antenna_diodes.tcl
antenna_diodes_at_block_loads
global_connect
detailed_placement
check_placement
