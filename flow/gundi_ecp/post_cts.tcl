# gundi_ecp after the clock tree

# Estimate clock wires as Metal5, where the global router keeps them
set_wire_rc -clock -layer Metal5

source flow/gundi_ecp/clock_balance.tcl
source flow/scripts/post_cts.tcl
