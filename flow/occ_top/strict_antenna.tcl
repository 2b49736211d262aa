# Strict antenna round on the top (FLOW_VARIANT eco2), from the final mend's
# database (ECO_IN) to this variant's 6_1_fill.odb: a diode beside each SRAM pin
# that flow/occ_top/strict_antenna_pins.txt names, and a reroute of those nets
# alone. The flow's own antenna check reads the SRAM as an abstract with no
# gate of its own, so it passes these nets; the stricter copy of the kit's deck
# (tests/antenna_strict/run.sh) reads the SRAM's own input gates in the GDS and
# marks them (run top-20: ratio 245.3 at two gates behind A_ADDR[6] of
# u_cand_store.u_list1). The diode stands just outside the macro's keep-out,
# under the pin, where the net's lowest metal can reach it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_eco_in.odb" }] 5_eco_in.sdc
source $::env(OCC_FLOW)/lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
set_propagated_clock [all_clocks]
set block [occ::block]

set file [open $::env(OCC_FLOW)/occ_top/strict_antenna_pins.txt]
set pins {}
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line ne "" && ![string match #* $line] } {
    lappend pins $line
  }
}
close $file
if { [llength $pins] == 0 } {
  utl::error FLW 31 "strict_antenna: no pin in strict_antenna_pins.txt"
}

remove_fillers
set before [occ::layout_state]
global_route -start_incremental
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 32 "strict_antenna: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 33 "strict_antenna: no connected pin $pin"
  }
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $diode strict_antenna_$count]
  [$cell findITerm A] connect $net
  lassign [occ::iterm_position $iterm] x y
  # below the pin, outside the macro's 10 um keep-out
  set y [expr { [occ::um [[$inst getBBox] yMin]] - 12.0 }]
  $cell setLocation [occ::dbu $x] [occ::dbu $y]
  $cell setPlacementStatus PLACED
  puts "strict_antenna: diode strict_antenna_$count on [$net getName] ($pin) at ([format %.2f $x], [format %.2f $y])"
  incr count
}
global_connect
occ::place_changed $before
occ::unroute_changed $before
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_strict_antenna.drc.rpt -verbose 1 -droute_end_iter 20
puts "strict_antenna: antenna nets after the round: [check_antennas]"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
occ::read_signoff_parasitics $::env(RESULTS_DIR)/6_0_strict_rc {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
