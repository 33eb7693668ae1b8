# Signal layers and global-route capacity

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve more of the lower layers for pin access and detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
