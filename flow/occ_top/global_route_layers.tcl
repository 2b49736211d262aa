# The west column carries the load words north to every lane's staging on
# Metal2, Metal4 and TopMetal1 alone, since the lanes block Metal1 to Metal5.
# The top's cells are sparse, so Metal2 and the upper layers keep more of
# their tracks than in the lane: at 0.45 on Metal2 and 0.15 above, the
# column beside the input stage overflowed by 509 after the clock tree.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
