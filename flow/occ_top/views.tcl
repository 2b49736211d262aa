# Hand-off views of the routed top at one corner (CORNERS holds exactly one):
# the abstract LEF and a Liberty timing model, extracted as sign-off extracts.
# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(OCC_FLOW)/lib.tcl

set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
cd $::env(OCC_ROOT)
read_sdc constraints/occ_top/views.sdc
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
occ::read_signoff_parasitics $::env(RESULTS_DIR)/views_$corner [list $corner $scale]
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/occ_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/occ_top.lef
