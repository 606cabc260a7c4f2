# Routing layers: signals on M2 to M7, M8 and M9 for the grid only
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
