# Final ECO on the routed top (FLOW_VARIANT eco), from the base variant's
# 6_final database to this variant's 6_0_eco.odb. final_antenna.tcl then
# writes 6_1_fill.odb, and the flow's own do-6_report and do-gds give
# 6_final.* and the GDS.
#
# What it mends, each against sign-off's parasitics of the routed database:
# - slew and load on the long nets that the route stage's fanout repair left
#   behind buf_1 drivers (up to 1.6 mm of wire on one buffer);
# - setup on the load router's few misses, with buffering allowed here, where
#   only those endpoints are repaired;
# - hold with more margin on the paths into SRAM data pins, where flat timing
#   across the hierarchy read 0.07 ns less than the top alone;
# - the scan lockup latches in front of each lane's scan inputs, moved beside
#   the lane pin: the latch passes data on the falling edge, so the wire after
#   it has half a cycle and the wire before it a whole one;
# - any net that the route stage's DRC report names (a short left by the
#   last detailed route), by rerouting it;
# - antennas still over the ratio after the reroute (final_antenna.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(OCC_FLOW)/lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
set_propagated_clock [all_clocks]

set eco_stem $::env(RESULTS_DIR)/6_0_eco_rc
set block [occ::block]

proc eco_report { title } {
  puts "final_eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

occ::read_signoff_parasitics $eco_stem {slow 1.12 fast 0.88}
eco_report "before"
puts "final_eco: antenna nets before: [check_antennas]"

remove_fillers
set before [occ::layout_state]
global_route -start_incremental

# Lockups into the lanes' scan inputs go next to the lane's pin
set moved 0
foreach inst [$block getInsts] {
  if { ![string match *lane_lockup* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set target [$load getInst]
      if { [[$target getMaster] getName] ne "occ_lane" || ![string match scan_in* [[$load getMTerm] getName]] } {
        continue
      }
      set pin [occ::iterm_position $load]
      set x [expr { [lindex $pin 0] - 12.0 }]
      set y [lindex $pin 1]
      $inst setLocation [occ::dbu $x] [occ::dbu $y]
      $inst setPlacementStatus PLACED
      incr moved
      puts [format "final_eco: %s beside %s/%s at (%.1f, %.1f)" [$inst getName] [$target getName] [[$load getMTerm] getName] $x $y]
    }
  }
}
puts "final_eco: $moved lockups moved"

# Slew and load. A wire-length limit of 700 um here gave 1,665 buffers, and the
# incremental global route of their nets had not ended after 35 minutes.
repair_design -slew_margin 20 -cap_margin 20
# Setup on the few endpoints left, then hold with room for flat timing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence unbuffer,sizedown,sizeup,swap,buffer
repair_timing -hold -hold_margin 0.08
occ::place_changed $before
occ::unroute_changed $before

# Nets that the route stage left with a violation are routed again: every
# signal net that the route stage's last DRC report (ECO_ROUTE_DRC) names,
# and any that ECO_REROUTE_NETS adds. The supply nets stay.
set reroute {}
if { [info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne "" } {
  if { ![file readable $::env(ECO_ROUTE_DRC)] } {
    utl::error FLW 47 "final_eco: no route DRC report $::env(ECO_ROUTE_DRC)"
  }
  set file [open $::env(ECO_ROUTE_DRC)]
  set violations 0
  while { [gets $file line] >= 0 } {
    if { [string match *violation\ type:* $line] } {
      incr violations
    }
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend reroute [string map {\\ {}} $name]
        }
      }
    }
  }
  close $file
  puts "final_eco: $violations violations in $::env(ECO_ROUTE_DRC)"
}
if { [info exists ::env(ECO_REROUTE_NETS)] } {
  lappend reroute {*}$::env(ECO_REROUTE_NETS)
}
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    # the repair above removed it, and its wires with it
    puts "final_eco: $name is gone after the repair"
    continue
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    puts "final_eco: $name rerouted"
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args -droute_end_iter 30

# The antenna rounds run in sessions of their own (final_antenna.tcl): a second
# detailed_route in this session started all 249,217 guides again, with 18,794
# violations in its first pass
orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
