# Repair on the routed top against sign-off's parasitics
#
# The clock taps were balanced at placement, where the trunk's long nets read
# slower than they route, so they are balanced again here. Then slew, load,
# setup and hold are repaired, changed cells legalized and their nets
# rerouted. Antennas are not repaired after routing: diodes put into the
# crowded staging fences left shorts that the router's later iterations, up
# to 15 minutes each, did not clear. Those left over the ratio are listed.
source $::env(OCC_FLOW)/lib.tcl

set eco_stem $::env(RESULTS_DIR)/5_2_route_eco
set moves [expr { [info exists ::env(SETUP_MOVE_SEQUENCE)] ? [list -sequence $::env(SETUP_MOVE_SEQUENCE)] : {} }]

occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Balance and repair
set before [occ::layout_state]
global_route -start_incremental
set ::balance_stage route
set ::balance_round r
set ::balance_refresh {}
source $::env(OCC_FLOW)/occ_top/clock_balance.tcl
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$moves
repair_timing -hold -hold_margin 0.06
occ::place_changed $before
occ::unroute_changed $before
global_route -end_incremental

# The reroute stops at 20 iterations; at ten it had left 13 markers here
detailed_route {*}[concat $::all_args -droute_end_iter 20]
check_antennas

occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
