# ecp_stripe global routing hook

source flow/scripts/global_route_layers.tcl

# Keep a small reserve on Metal3, the only horizontal signal layer out of the gap between the maps
# At 0.15 the gap's mouth at the maps' east edge kept 5 cells of overflow after 30 iterations, and at 0.10 one
# gcell by the configuration station kept an overflow of 1. With the wire capacitance raised to sign-off's, repair
# buffered more nets, and at 0.06 the mouth (x 763 to 799 um) kept an overflow of 1 on 20 gcells. Metal3 is 46%
# used over the stripe, so run stripe-16 routed with no reserve at all.
# With the gap 240 um tall and a strip without rows along its floor (from run stripe-18), the mouth has 571 Metal3
# tracks for about 300 nets. With a reserve of 0.10, the stripe with the mended pixel input kept an overflow of 1 in
# one gcell at x 550, y 687 um (capacity 14, 15 nets of the line buffer, peak detector and configuration station).
# A gcell of 7.2 um holds 17 Metal3 tracks, so a reserve of 0.08 left the same capacity, and Metal3 keeps a reserve
# of 0.05 (one track more in each gcell) for the detailed router.
set_global_routing_layer_adjustment Metal3 0.05

# Move the cells that repair and hold buffering left on nets across an SRAM
# Buffers added after placement land on either side of a map and cut a net into pieces that the router cannot
# take round the map's end.
source flow/scripts/sram_shadow.tcl
sram_shadow_nets 1

# Buffer the nets that the moves have lengthened, and repair setup on them
# A moved cell's nets reached 0.4 pF and 5 ns of slew on unit-drive cells. The flow's own repair on the global
# routes follows.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_helper -setup

# Add a diode beside every input pin and every output port's buffer, then legalise and connect them
source flow/scripts/antenna_diodes.tcl
antenna_diodes_at_inputs
antenna_diodes_at_port_buffers
global_connect
detailed_placement
check_placement
