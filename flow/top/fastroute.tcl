# Global routing layers

# Leave Metal2 to pin access and Metal3 to the bands between the SRAMs, and give global routing most of
# Metal4 and Metal5. Metal5 is the only layer across an SRAM: the macro's Metal4 is its supply pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
