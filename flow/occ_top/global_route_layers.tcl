# The west column carries the load words north to every lane's staging on
# Metal2, Metal4 and TopMetal1 alone, since the lanes block Metal1 to Metal5.
# The top's cells are sparse, so Metal2 and the upper layers keep more of
# their tracks than in the lane: at 0.45 on Metal2 and 0.15 above, the
# column beside the input stage overflowed by 509 after the clock tree.
# With the registers that the scan order moves into the east column beside
# u_lane2 and u_lane3, the column by the combiner's south end (y 1500 to
# 1700 um) overflowed on the vertical layers at 0.3 on Metal2 and 0.4 on
# Metal3, and the router sent one net over u_lane1; at 0.15 and 0.3 a global
# route of the same database left 12 tiles over in 10 iterations.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
