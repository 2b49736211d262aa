# Antenna round on the top's final ECO (FLOW_VARIANT eco), one session a round
# from ECO_IN to ECO_OUT: a diode beside each gate that breaks the ratio (a
# buffer is swapped for the largest one instead), and a capped reroute of
# those nets alone. repair_antennas made the router start all
# 247,597 guides again, with 20,971 violations in its first pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_eco_in.sdc
source $::env(OCC_FLOW)/lib.tcl
source $::env(OCC_FLOW)/occ_top/eco_lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
set_propagated_clock [all_clocks]

set block [occ::block]
set round $::env(ECO_ROUND)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_antenna_$round.drc.rpt -verbose 1]
remove_fillers

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set resized 0

# The report escapes brackets as the database may or may not
proc eco_find { method name } {
  set block [occ::block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block $method $candidate]
    if { $object ne "NULL" } {
      return $object
    }
  }
  return NULL
}

set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] eco_antenna_*]]
set report $::env(REPORTS_DIR)/6_0_antenna_$round.rpt
set count [check_antennas -report_file $report]
puts "final_antenna: antenna nets before round $round: $count"
if { $count == 0 } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}
set file [open $report]
set pins [dict create]
set net ""
set pin ""
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*Net:\s+(\S+)} $line -> net] } {
  } elseif { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
  } elseif { [string match *VIOLATED* $line] && $net ne "" && $pin ne "" } {
    dict set pins $pin $net
  }
}
close $file

set before [occ::layout_state]
global_route -start_incremental
dict for { pin name } $pins {
  set slash [string last / $pin]
  set inst [eco_find findInst [string range $pin 0 [expr { $slash - 1 }]]]
  set net [eco_find findNet $name]
  if { $inst eq "NULL" || $net eq "NULL" } {
    puts "final_antenna: no instance or net for $pin on $name"
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    puts "final_antenna: no pin $pin"
    continue
  }
  # A buffer's own input at the largest size carries the ratio better than a diode
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_buf_(1|2|4|8)$} $master] } {
    $inst swapMaster $buffer
    incr resized
    continue
  }
  set cell [odb::dbInst_create $block $diode eco_antenna_$diodes]
  [$cell findITerm A] connect $net
  lassign [occ::iterm_position $iterm] x y
  $cell setLocation [occ::dbu $x] [occ::dbu $y]
  $cell setPlacementStatus PLACED
  incr diodes
}
puts "final_antenna: round $round, [dict size $pins] pins, $diodes diodes in all, $resized buffers at the largest size"

global_connect
occ::place_changed $before
occ::unroute_changed $before
# Nets that the previous stage's detailed route left with a violation
set previous [occ::report_of_stage $::env(REPORTS_DIR) $::env(ECO_IN)]
if { $previous ne "" } {
  occ::unroute_reported $previous
}
global_route -end_incremental
detailed_route {*}$route_args -droute_end_iter 20
puts "final_antenna: antenna nets after round $round: [check_antennas]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

occ::read_signoff_parasitics $::env(RESULTS_DIR)/6_0_antenna_rc {slow 1.12 fast 0.88}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
