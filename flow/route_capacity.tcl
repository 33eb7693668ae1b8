# Global-route capacity

# Reserve part of each layer for pin access and detailed routing, most on the lower layers. With 40%
# of Metal3 and 15% of Metal4 and Metal5 reserved, the global route of run r17 kept about 100
# gcells one track over at the west mouth of the east column's pin channels after 100 iterations,
# where the repair at global route had added buffers, so each reserve is 5 points lower.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
