# Global-route capacity by layer at the top
# The top holds few cells, and its wires crowd into strips and channels beside the
# partitions, where every track counts. Only Metal2, which the cells' pins need,
# keeps spare capacity. The partition's own settings are in flow/common/fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
