# Final mend of the top (FLOW_VARIANT eco2), from the eco variant's 6_final
# database (5_eco_in.odb) to ECO_OUT: the edits that the sign-off run of the
# eco variant called for, then hold repair and one reroute of what changed.
#  1. A diode beside each gate that the flow's antenna check still marks, and
#     beside each gate far from the input pin that drives it.
#  2. Scan: a synchronizer's first stage may feed only its second stage and the
#     next scan cell of its own clock. Where its Q feeds a lockup latch (the
#     chain changes clock after it), and its second stage stands in another
#     chain before a cell of the same clock, the two stages trade places in the
#     chains: chain lengths stay, and the second stage ends the run. The order
#     (flow/occ_top/scan_order.py) keeps first stages inside their runs where a
#     cell of the clock comes before them, but on run top-22 chain 7's run of
#     host_clk was u_host_reset.first_stage alone, between two lockups, which
#     the sign-off's crossings check fails. The two stages stand 21.6 um apart.
#  3. Clock: delay cells ahead of the tree buffers that
#     flow/occ_top/clock_mend.txt names, where a branch of the tree arrives
#     early enough to break the port registers' skew limit.
#  4. The constraints read again, since the port budgets count from the
#     mended tree's mean arrival; setup repair by sizing and pin swaps, then
#     hold repair, then delay cells ahead of register pins that an input port
#     still misses hold into.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_eco_in.sdc
source $::env(OCC_FLOW)/lib.tcl
source $::env(OCC_FLOW)/occ_top/eco_lib.tcl
source $::env(FASTROUTE_TCL)
source $::env(OCC_FLOW)/occ_top/global_route_layers.tcl
set_propagated_clock [all_clocks]
set block [occ::block]
remove_fillers
# Sign-off's extraction for the nets that stay as they are
occ::read_signoff_parasitics $::env(RESULTS_DIR)/6_0_final_mend_rc {slow 1.12 fast 0.88}

# The gates that the flow's antenna check still marks, read before the edit
set report $::env(REPORTS_DIR)/6_0_final_mend_antenna.rpt
set count [check_antennas -report_file $report]
puts "final_mend: antenna nets before: $count"
set marked {}
set file [open $report]
set net_name ""
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*Net:\s+(\S+)} $line -> net_name] } {
  } elseif { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
    set current_pin $pin
  } elseif { [string match *VIOLATED* $line] && $net_name ne "" && [info exists current_pin] } {
    lappend marked [list $current_pin $net_name]
    unset current_pin
  }
}
close $file

set before [occ::layout_state]
global_route -start_incremental
# nets whose pins this script changes; their wires go, whatever the state compare finds
set touched {}

# The pins on a net that take it as scan data: an SCD pin or a lockup's D
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if { $pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master]) } {
      lappend loads $iterm
    }
  }
  return $loads
}

# A diode beside each marked gate
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0
foreach entry $marked {
  lassign $entry current_pin net_name
  set slash [string last / $current_pin]
  # The report escapes brackets, which the database keeps in some names
  # (u_load_router.stage_data\[61\]$_DFF_P_ on the final ECO's database)
  # and not in others
  set inst_name [string range $current_pin 0 [expr { $slash - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $net_name]]
  }
  if { $inst eq "NULL" || $net eq "NULL" } {
    utl::error FLW 43 "final_mend: no instance or net for $current_pin on $net_name"
  }
  set iterm [$inst findITerm [string range $current_pin [expr { $slash + 1 }] end]]
  set name final_mend_antenna_$placed
  set cell [odb::dbInst_create $block $diode $name]
  [$cell findITerm A] connect $net
  lassign [occ::iterm_position $iterm] x y
  $cell setLocation [occ::dbu $x] [occ::dbu $y]
  $cell setPlacementStatus PLACED
  lappend touched $net
  puts "final_mend: diode $name on [$net getName] at $current_pin"
  incr placed
}

# Nets from input pins that run far: each reroute can lift their long wires to
# upper metals, and the fourth antenna round's reroute did so for three of them
# (load_tag[17], [31] and [38], 1.3 to 1.7 mm from the west edge's pins to their
# input buffers). Every gate more than 400 um from its input pin gets a diode
# beside it unless one stands within 20 um, and a buffer there goes to the
# largest size, whatever the check marks now.
set buffer16 [[ord::get_db] findMaster sg13g2_buf_16]
set far_gates 0
set far_diodes 0
set far_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [occ::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set py [occ::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set diode_places {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      lappend diode_places [occ::iterm_position $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || $master eq "sg13g2_antennanp" } {
      continue
    }
    lassign [occ::iterm_position $iterm] x y
    if { abs($x - $px) + abs($y - $py) <= 400.0 } {
      continue
    }
    incr far_gates
    if { [regexp {^sg13g2_buf_(1|2|4|8)$} $master] } {
      $inst swapMaster $buffer16
      incr far_buffers
    }
    set near 0
    foreach place $diode_places {
      if { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= 20.0 } {
        set near 1
      }
    }
    if { !$near } {
      set cell [odb::dbInst_create $block $diode final_mend_antenna_$placed]
      [$cell findITerm A] connect $net
      $cell setLocation [occ::dbu $x] [occ::dbu $y]
      $cell setPlacementStatus PLACED
      lappend diode_places [list $x $y]
      incr placed
      incr far_diodes
    }
    lappend touched $net
  }
}
puts "final_mend: $far_gates gates over 400 um from their input pins: $far_diodes diodes, $far_buffers buffers at the largest size"

set mended 0
foreach first [$block getInsts] {
  if { ![string match *first_stage* [$first getName]] || [$first findITerm SCD] eq "NULL" } {
    continue
  }
  set first_q [[$first findITerm Q] getNet]
  set lockup_d NULL
  foreach iterm [scan_loads $first_q] {
    if { [string match sg13g2_dll* [[[$iterm getInst] getMaster] getName]] } {
      set lockup_d $iterm
    }
  }
  if { $lockup_d eq "NULL" } {
    continue
  }
  # its second stage: the register whose D the first stage's Q drives
  set second NULL
  foreach iterm [$first_q getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $first \
         && [string match *second_stage* [[$iterm getInst] getName]] } {
      set second [$iterm getInst]
    }
  }
  if { $second eq "NULL" } {
    utl::error FLW 41 "final_mend: [$first getName] ends a run of its clock and has no second stage"
  }
  set second_q [[$second findITerm Q] getNet]
  set successors [scan_loads $second_q]
  if { [llength $successors] != 1 } {
    utl::error FLW 42 "final_mend: [$second getName] has [llength $successors] scan successors"
  }
  set successor [lindex $successors 0]
  if { [occ::clock_root [$successor getInst]] ne [occ::clock_root $first] } {
    utl::error FLW 44 "final_mend: [$second getName] is followed by a cell of another clock"
  }
  # The two stages trade places in the chains: the second stage ends the run
  # that the first stage ended, and the first stage feeds its second stage
  # and the next cell of its own clock in the other chain
  set first_scd [$first findITerm SCD]
  set second_scd [$second findITerm SCD]
  set first_in [$first_scd getNet]
  set second_in [$second_scd getNet]
  $first_scd disconnect
  $second_scd disconnect
  $first_scd connect $second_in
  $second_scd connect $first_in
  $lockup_d disconnect
  $lockup_d connect $second_q
  $successor disconnect
  $successor connect $first_q
  lappend touched $first_in $second_in $first_q $second_q
  puts "final_mend: [$first getName] and [$second getName] trade places in the chains;\
 [$second getName] now feeds [[$lockup_d getInst] getName], [$first getName] feeds\
 [[$successor getInst] getName]"
  incr mended
}
puts "final_mend: $mended first stages mended"

# Delay cells ahead of the named clock tree buffers. A count of "auto" adds
# them one at a time while the registers below the buffer arrive, on average
# at the slow corner with sign-off's extraction, more than half a delay cell
# ahead of the other registers of their clock (at most 6 cells).
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The register clock pins below a tree buffer, through buffers, inverters,
# delay cells and clock gates
proc mend_sinks { buffer } {
  set sinks {}
  set work [list [get_nets -of_objects [get_pins [$buffer getName]/X]]]
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set gated [get_pins -quiet [get_full_name $cell]/GCLK]
      if { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
           [string match sg13g2_dlygate* $master] } {
        lappend work [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
      } elseif { $gated ne "" } {
        lappend work [get_nets -of_objects $gated]
      } elseif { [get_property $pin lib_pin_name] eq "CLK" } {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean slow-corner arrival of a list of clock pins
proc mend_mean { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 46 "final_mend: no timed clock pin in a group"
  }
  return [expr { $total / $count }]
}

# The gap in ns by which a buffer's registers arrive ahead of the other
# registers of their clock
proc mend_gap { buffer } {
  set below [mend_sinks $buffer]
  set names {}
  foreach pin $below {
    dict set names [get_full_name $pin] 1
  }
  # the clock port above the first register (the clock is created on its port)
  set clock [occ::clock_root [sta::sta_to_db_inst [get_cells -of_objects [lindex $below 0]]]]
  set others {}
  foreach reg [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $reg]/CLK]
    if { $pin ne "" && ![dict exists $names [get_full_name $pin]] } {
      lappend others $pin
    }
  }
  set early [mend_mean $below]
  set late [mend_mean $others]
  puts [format "final_mend: %s: %d registers at %.3f ns, the other %d of %s at %.3f ns" \
    [$buffer getName] [llength $below] $early [llength $others] $clock $late]
  return [expr { $late - $early }]
}

# Hold from an input port: a delay cell ahead of each register pin whose hold
# slack from a port is under the margin after the hold repair, where the pin's
# setup slack exceeds min_setup (ns), one cell a pin a round, at most rounds
# rounds. These pins' nets come straight from the ports' input buffers, and on
# run top-25 repair_timing left the two such misses that sign-off then found.
proc occ::mend_port_hold { margin min_setup rounds } {
  set delay_cells 0
  for { set round 0 } { $round < $rounds } { incr round } {
    # Path ends first, then each pin's setup slack: that query times again
    # and frees the path ends, and get_property on a freed one stopped
    # openroad with a segmentation fault
    set misses {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if { ![$end is_top_level_port] } {
        lappend misses [list [get_full_name [get_property $path startpoint]] $end [get_property $path slack]]
      }
    }
    set pins {}
    foreach miss $misses {
      lassign $miss start end slack
      set setup [get_property $end slack_max]
      set name [get_full_name $end]
      puts [format "final_mend: port hold %s to %s: hold %.4f ns, setup %s ns" $start $name $slack $setup]
      if { $setup eq "" || $setup < $min_setup } {
        puts "final_mend: no delay cell at $name: its setup slack is under $min_setup ns"
        continue
      }
      dict set pins $name $end
    }
    if { [dict size $pins] == 0 } {
      break
    }
    dict for { name end } $pins {
      set iterm [sta::sta_to_db_pin $end]
      lassign [occ::iterm_position $iterm] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $end -buffer_name port_hold_$delay_cells \
        -net_name port_hold_${delay_cells}_net
      set cell [[[$iterm getNet] getFirstOutput] getInst]
      $cell setLocation [occ::dbu $x] [occ::dbu $y]
      $cell setPlacementStatus PLACED
      puts "final_mend: delay cell [$cell getName] ahead of $name"
      incr delay_cells
    }
  }
  puts "final_mend: $delay_cells delay cells for hold from ports"
  report_worst_slack -min
}

set file [open $::env(OCC_FLOW)/occ_top/clock_mend.txt]
set delays 0
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string match #* $line] } {
    continue
  }
  lassign $line name count
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" || !($count eq "auto" || ([string is integer -strict $count] && $count >= 1)) } {
    utl::error FLW 45 "final_mend: no clock buffer $name, or no count ($line)"
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  lappend touched $net
  lassign [occ::center $buffer] x y
  set previous $net
  set k 0
  while { 1 } {
    if { $count eq "auto" } {
      set gap [mend_gap $buffer]
      if { $k >= 6 || $gap < 0.3 } {
        break
      }
    } elseif { $k >= $count } {
      break
    }
    # The new cell goes between the chain so far and the buffer's input
    $input disconnect
    set cell [odb::dbInst_create $block $delay clock_mend_${name}_$k]
    set out [odb::dbNet_create $block clock_mend_${name}_${k}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $out
    $cell setLocation [occ::dbu [expr { $x - 6.0 * ($k + 1) }]] [occ::dbu $y]
    $cell setPlacementStatus PLACED
    $input connect $out
    set previous $out
    incr k
    incr delays
  }
  puts "final_mend: $k delay cells ahead of $name (net [$net getName])"
}
close $file
puts "final_mend: $delays delay cells in the clock trees"

global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_final_mend_rc.$corner.spef
}
# The port budgets count from a register clock pin near each clock's mean
# arrival, which at_mean_arrival (the sign-off command's SDC helper) picks as
# the constraints are read. The eco variant's constraints name the pins
# picked on the clock tree database (host_clk: top_chain13_out_lockup13/GATE_N
# on run top-25's), before the final ECO, the rounds and the delay cells
# above; sign-off picks again on the final layout. On run top-25 it took
# host_clk's reference at 5.310 ns at the slow corner, while
# u_reg_file.index_seen[2] was clocked at 5.892 ns, and found hold at -0.159 ns
# from reg_addr[2], which the mend's hold repair had not mended. So the
# constraints are read again here, as the flow does once the tree is built,
# and the repairs below time the ports as sign-off will.
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
# Setup by sizing gates and swapping pins only: on run top-25 the eco
# variant's second timing round, whose first move removes a buffer, stopped
# with GRT-0703 in the incremental global route. A stop here is reported and
# the mend goes on with the cells sized so far.
if { [catch { repair_timing -setup -setup_margin 0.05 -sequence sizeup,swap } message] } {
  puts "final_mend: setup repair stopped: $message"
}
repair_timing -hold -hold_margin 0.08
occ::mend_port_hold 0.08 1.5 3
occ::place_changed $before
occ::unroute_changed $before
set destroyed 0
foreach net [lsort -unique -command occ::compare_names $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "final_mend: wires of $destroyed more touched nets removed"
# Nets that the eco variant's last detailed route left with a violation
if { [info exists ::env(ECO_PREVIOUS_DRC)] } {
  occ::unroute_reported $::env(ECO_PREVIOUS_DRC)
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_final_mend.drc.rpt -verbose 1 -droute_end_iter 20
puts "final_mend: antenna nets after the reroute: [check_antennas]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

occ::read_signoff_parasitics $::env(RESULTS_DIR)/6_0_final_mend_rc {slow 1.12 fast 0.88}
puts "final_mend: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
