# Global routing layers and capacity
# Crowding Metal2 makes detailed routing slow on this kit, so the global router keeps most of Metal2
# and half of Metal3 in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
