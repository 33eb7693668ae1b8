# Global-route capacity

# Reserve more of the lower layers for pin access and detailed routing. Metal3 keeps 60%, because
# the horizontal tracks through the pin channels' mouths are the scarcest once the tree is built.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
