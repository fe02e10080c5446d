# ROUTING RESOURCES
# The placement stages keep the flat adjustment of the floorplan. Each level sets its own Metal2 and
# Metal3 figures for global route, and every layer above keeps 0.15.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
