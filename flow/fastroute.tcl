# ==============================================================================
# fastroute.tcl                Global routing layers and capacity
# ==============================================================================

# North-south wiring can cross the macro strips only on Metal2 and Metal4 in
# the openings between the columns, and the wiring into the pair channels
# turns at their mouths. Metal2 and Metal3 keep a tenth of their tracks in
# reserve for pin access, since larger reductions left the mouths short of
# tracks. No cell or macro has a pin on Metal4 or Metal5, so they keep half
# that: with a tenth, one edge of the middle opening stayed a track short
# through every iteration at 135 MHz (r45)
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
