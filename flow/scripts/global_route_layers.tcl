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
