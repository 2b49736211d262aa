# occ_lane, timing views for the top: the functional clock, test controls free, no port drivers
set core_period 8.695
set case_values {}
set port_drivers 0
source constraints/occ_lane/occ_lane.tcl
