# Global-route capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps more spare capacity than the
# platform's flat 0.05. With the partition's signals on Metal2 to Metal4, Metal3 is the
# only horizontal layer and keeps the 0.15 of the layers above it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
