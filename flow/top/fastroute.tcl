# Global routing layers

# Leave Metal2 to pin access and Metal3 to the bands between the SRAMs, and give global routing most of
# Metal4 and Metal5, which are the only layers across the SRAM columns
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
