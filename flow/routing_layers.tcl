# Signal layers and placement-time routing capacity

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The placer's congestion estimate reads these adjustments. With the router's own reserve it saw a
# third of the core over capacity, inflated the cells by 62% and packed the rest to 0.9, so it gets
# a flat reserve here and the router gets its own in flow/route_capacity.tcl.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
