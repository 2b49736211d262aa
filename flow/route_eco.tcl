# Repair on the routed lane against sign-off's parasitics. Detailed routing
# lengthens nets beyond the global route's estimate, so slew, load and setup
# misses show only now. Changed and new cells are legalized with the rest
# locked, their nets are routed again, and the rest of the routing stays.
source $::env(OCC_FLOW)/lib.tcl

set eco_stem $::env(RESULTS_DIR)/5_2_route_eco
occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair
set before [occ::layout_state]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
set moves [expr { [info exists ::env(SETUP_MOVE_SEQUENCE)] ? [list -sequence $::env(SETUP_MOVE_SEQUENCE)] : {} }]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$moves
repair_timing -hold -hold_margin 0.06
occ::place_changed $before
occ::unroute_changed $before
global_route -end_incremental

# Route the changed nets, then their antennas
detailed_route {*}$::all_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$::all_args
}

occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
