# ROUTING RESOURCES
# Metal2 carries most pin access, so global route leaves more of it to the detailed router. The
# placement stages keep the flat adjustment of the floorplan. Metal3 keeps 0.4: at 0.5 the west
# mouth of the partition's SRAM channel, which every bank net leaves by, was one track short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
