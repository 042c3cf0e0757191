# Global routing capacity

# Reserve more of Metal2 and Metal3 for pin access, and little above
# Metal3 carries the buses when Metal5 is not a signal layer, so it keeps most of its tracks there.
set_global_routing_layer_adjustment Metal2 0.65
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
} else {
  set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
}

# Let the flow's incremental global routes keep the overflow too
# GLOBAL_ROUTE_ARGS reaches only the first call, and the incremental call after power recovery stopped the step
# on the overflow that the first call had been allowed to keep (GRT-0116).
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && "-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && [info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} { lappend args -allow_congestion }
    flow_global_route {*}$args
  }
}
