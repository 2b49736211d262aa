# Timing round on the top's final ECO (FLOW_VARIANT eco), from ECO_IN to
# ECO_OUT, between the antenna rounds: their diodes load the long router nets.
#
# The resizer keeps sign-off's parasitics for the nets it leaves alone, and
# estimates the nets it changes from their placement. Without that estimate it
# took new nets as bare wire loads: its repeaters went in as buf_1 on wires
# over a millimetre, and its buffering moves failed. The global routes of a
# routed database are not complete enough to estimate from (RSZ-0074).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_eco_in.sdc
source $::env(OCC_FLOW)/lib.tcl
source $::env(OCC_FLOW)/occ_top/eco_lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
set_propagated_clock [all_clocks]

set block [occ::block]
set stem $::env(RESULTS_DIR)/6_0_timing_rc_$::env(ECO_ROUND)
remove_fillers
occ::read_signoff_parasitics $stem {slow 1.12 fast 0.88}
puts "final_timing: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [occ::layout_state]
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $stem.$corner.spef
}

# The placement estimate reads the new nets shorter than they route: with
# margins of 20% and 0.05 ns, slew ended at 2.52 ns and setup at -0.03 ns
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence unbuffer,sizeup,swap,buffer
repair_timing -hold -hold_margin 0.08
occ::place_changed $before
occ::unroute_changed $before
# Nets that the previous stage's detailed route left with a violation
set previous [occ::report_of_stage $::env(REPORTS_DIR) $::env(ECO_IN)]
if { $previous ne "" } {
  occ::unroute_reported $previous
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_timing_$::env(ECO_ROUND).drc.rpt -verbose 1 -droute_end_iter 20
puts "final_timing: antenna nets after the reroute: [check_antennas]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

occ::read_signoff_parasitics $stem {slow 1.12 fast 0.88}
puts "final_timing: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
