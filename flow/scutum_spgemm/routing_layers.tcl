# Routing layers and global routing capacity, shared by the routing stage and its congestion picture

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
