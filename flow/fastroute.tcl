# ==============================================================================
# fastroute.tcl: signal layers and global-route capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 holds the rails and the cells' pins, and Metal2 most pin access, so
# the wires are steered to Metal3 and up
set_global_routing_layer_adjustment Metal1 0.90
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
