# Routing layers and their reserve for global routing

# The router reserves a share of each layer's tracks. Metal2 carries the cell
# pins' access and crowds first, so it keeps the most room.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
