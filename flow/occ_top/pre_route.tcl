# Before the global route: diodes on the lanes' nets, then the layer capacities
source $::env(OCC_FLOW)/occ_top/lane_antennas.tcl
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
