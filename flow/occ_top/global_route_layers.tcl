# The west column carries the load words north to every lane's staging on
# Metal2, Metal4 and TopMetal1 alone, since the lanes block Metal1 to Metal5.
# Metal2 keeps more of its tracks than in the lane, where the cells are denser.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
