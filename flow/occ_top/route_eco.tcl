# Repair on the routed top against sign-off's parasitics, in rounds
#
# The clock taps were balanced at placement, where the trunk's long nets read
# slower than they route, so the first round balances them again. Each round
# repairs slew, load, setup and hold, legalizes and reroutes what changed,
# then repairs antennas. Diodes load long nets again, so the rounds go on
# until one ends with no antenna left and nothing to repair.
source $::env(OCC_FLOW)/lib.tcl

set eco_stem $::env(RESULTS_DIR)/5_2_route_eco
# Reroutes after an edit stop after ten iterations: diodes in the crowded
# staging fences left a few shorts that later iterations did not clear
set eco_route [concat $::all_args -droute_end_iter 10]
set moves [expr { [info exists ::env(SETUP_MOVE_SEQUENCE)] ? [list -sequence $::env(SETUP_MOVE_SEQUENCE)] : {} }]

for { set round 1 } { $round <= 3 } { incr round } {
  occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
  puts "route_eco: round $round"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  set before [occ::layout_state]
  global_route -start_incremental
  if { $round == 1 } {
    set ::balance_stage route
    set ::balance_round r
    set ::balance_refresh {}
    source $::env(OCC_FLOW)/occ_top/clock_balance.tcl
  }
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$moves
  repair_timing -hold -hold_margin 0.06
  set changed [llength [occ::changed_instances $before]]
  occ::place_changed $before
  occ::unroute_changed $before
  global_route -end_incremental
  puts "route_eco: round $round changed $changed cells"

  if { $changed } {
    detailed_route {*}$eco_route
  }
  set antennas [check_antennas]
  puts "route_eco: round $round left $antennas antenna nets"
  if { $antennas && $round < 3 } {
    repair_antennas
    detailed_route {*}$eco_route
  } elseif { $changed == 0 || $round > 1 && $changed < 20 } {
    break
  }
}

occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
