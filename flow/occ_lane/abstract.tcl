# Lane views for the top at one corner (CORNERS holds exactly one): the abstract
# LEF and a Liberty timing model. One corner a session, because with several
# loaded every view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(OCC_ROOT)/constraints/occ_lane/views.sdc

# A routed lane is extracted as sign-off extracts it, with the corner's capacitance
set stage [string index $stem 0]
if { $stage >= 6 } {
  source $::env(OCC_FLOW)/lib.tcl
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  occ::read_signoff_parasitics $::env(RESULTS_DIR)/abstract_$corner [list $corner $scale]
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/occ_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/occ_lane.lef

# The lane has nothing on TopMetal1 but its supply straps, which are pins, so
# the blockage over the whole lane on that layer is taken out: the top then
# runs its own TopMetal1 straps along the lane's and across the channels
set lef [open $::env(RESULTS_DIR)/occ_lane.lef]
set text [read $lef]
close $lef
regsub {(\n\s*OBS\n(?:.*\n)*?)\s*LAYER TopMetal1 ;\n\s*RECT[^\n]*\n} $text {\1} text
set lef [open $::env(RESULTS_DIR)/occ_lane.lef w]
puts -nonewline $lef $text
close $lef
