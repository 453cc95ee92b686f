# ==============================================================================
# global_route.tcl: global-route capacity of the lower layers
# ==============================================================================

# The last overflow sat one track over at the line-buffer stack's corners and
# at the window channel's mouths, on Metal2 and Metal3. The router alone takes
# these lower adjustments; the placer keeps those of fastroute.tcl, so that
# cells are not spread for capacity that the router can use.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
