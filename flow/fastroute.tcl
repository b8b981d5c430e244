# ==============================================================================
# fastroute.tcl                Global routing layers and capacity
# ==============================================================================

# North-south wiring can cross the macro strips only on Metal2 and Metal4 in
# the openings between the columns, and the wiring into the pair channels
# turns at their mouths. Every layer keeps only a tenth of its tracks in
# reserve, since larger reductions left the mouths short of tracks
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
