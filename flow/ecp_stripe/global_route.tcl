# ecp_stripe global routing hook

source flow/scripts/global_route_layers.tcl

# Leave Metal3 more of its tracks, because it is the only horizontal layer out of the gap between the maps
# At 0.15 the gap's mouth at the maps' east edge kept 5 cells of overflow after 30 iterations, and at 0.10 one
# gcell by the configuration station kept an overflow of 1.
set_global_routing_layer_adjustment Metal3 0.06

# Move the cells that repair and hold buffering left on nets across an SRAM
# Buffers added after placement land on either side of a map and cut a net into pieces that the router cannot
# take round the map's end.
source flow/scripts/sram_shadow.tcl
sram_shadow_nets 1

# Buffer the nets that the moves have lengthened, and repair setup on them
# A moved cell's nets reached 0.4 pF and 5 ns of slew on unit-drive cells. The flow's own repair on the global
# routes follows.
estimate_parasitics -placement
repair_design
repair_timing_helper -setup

# Add a diode beside every input pin, then legalise and connect them
source flow/scripts/antenna_diodes.tcl
antenna_diodes_at_inputs
global_connect
detailed_placement
check_placement
