# 32 chains, eight through each lane: chain i runs from scan_in[i] on the south
# edge through top cells up the west column into lane i/8 at its scan_in[i mod 8],
# and from the lane's scan_out[i mod 8] back down through top cells to scan_out[i].
# Each chain takes an equal share of the top's scan cells. Every leg first takes a
# cell in each slice of the west column that it passes, then the nearest of the rest.
source $::env(OCC_FLOW)/lib.tcl

# Cells of one clock together, so that a leg changes clock at most once
proc by_clock { cells } {
  set groups [dict create]
  foreach cell $cells {
    dict lappend groups [occ::clock_root $cell] $cell
  }
  return [concat {*}[dict values $groups]]
}

proc stitch_top_chains { } {

  set block [occ::block]
  set chain_count 32
  set cells [occ::scan_cells]
  set total [llength $cells]

  # Leg ends
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set lane [$block findInst u_lane[expr { $chain / 8 }]]
    set bit [expr { $chain % 8 }]
    set lane_in($chain) [$lane findITerm scan_in\[$bit\]]
    set lane_out($chain) [$lane findITerm scan_out\[$bit\]]
    set legs($chain,in) [list [occ::port_position scan_in\[$chain\]] [occ::iterm_position $lane_in($chain)]]
    set legs($chain,out) [list [occ::iterm_position $lane_out($chain)] [occ::port_position scan_out\[$chain\]]]
    set room($chain) [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
    set taken($chain,in) {}
    set taken($chain,out) {}
  }

  # A cell in every slice of the west column that a leg passes
  set slice_height 150.0
  set column_east [occ::um [[[$block findInst u_lane0] getBBox] xMin]]
  array set placed {}
  array set west {}
  foreach cell $cells {
    lassign [occ::center $cell] x y
    if { $x < $column_east } {
      lappend west([expr { int($y / $slice_height) }]) [list $x $cell]
    }
  }
  foreach slice [lsort -integer [array names west]] {
    set free [lsort -real -index 0 $west($slice)]
    set bottom [expr { $slice * $slice_height }]
    for { set chain 0 } { $chain < $chain_count } { incr chain } {
      foreach leg {in out} {
        set top_end [expr { $leg eq "in" ? [lindex $legs($chain,in) 1 1] : [lindex $legs($chain,out) 0 1] }]
        if { $top_end < $bottom || $room($chain) == 0 || ![llength $free] } {
          continue
        }
        set cell [lindex $free 0 1]
        set free [lrange $free 1 end]
        set placed($cell) $chain
        incr room($chain) -1
        lassign [occ::along [occ::center $cell] {*}$legs($chain,$leg)] distance position
        lappend taken($chain,$leg) [list $position $cell]
      }
    }
  }

  # The rest to the nearest leg of a chain that has room, nearest pairs first
  set pairs {}
  foreach cell $cells {
    if { [info exists placed($cell)] } {
      continue
    }
    set here [occ::center $cell]
    for { set chain 0 } { $chain < $chain_count } { incr chain } {
      foreach leg {in out} {
        lassign [occ::along $here {*}$legs($chain,$leg)] distance position
        lappend pairs [list $distance $cell $chain $leg $position]
      }
    }
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance cell chain leg position
    if { [info exists placed($cell)] || $room($chain) == 0 } {
      continue
    }
    set placed($cell) $chain
    incr room($chain) -1
    lappend taken($chain,$leg) [list $position $cell]
  }

  # Stitch: in-leg, lockup into the lane, the lane's own chain, out-leg
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set in_cells [by_clock [lmap entry [lsort -real -index 0 $taken($chain,in)] { lindex $entry 1 }]]
    set out_cells [by_clock [lmap entry [lsort -real -index 0 $taken($chain,out)] { lindex $entry 1 }]]

    set net [occ::shift_through top_chain${chain}_in $in_cells [occ::entry_net scan_in\[$chain\]]]
    occ::free_iterm $lane_in($chain)
    if { [llength $in_cells] } {
      set lane_net [odb::dbNet_create $block "top_chain${chain}_lane_in"]
      occ::lockup top_chain${chain}_lane_lockup $net [lindex $in_cells end] $lane_net
      $lane_in($chain) connect $lane_net
    } else {
      $lane_in($chain) connect $net
    }

    occ::free_iterm $lane_out($chain)
    set lane_net [odb::dbNet_create $block "top_chain${chain}_lane_out"]
    $lane_out($chain) connect $lane_net
    occ::drive_port scan_out\[$chain\] [occ::shift_through top_chain${chain}_out $out_cells $lane_net]

    set hops [concat [list [lindex $legs($chain,in) 0]] [lmap cell $in_cells { occ::center $cell }] \
      [list [lindex $legs($chain,in) 1]]]
    set longest 0.0
    for { set step 1 } { $step < [llength $hops] } { incr step } {
      set longest [expr { max($longest, [occ::distance [lindex $hops [expr { $step - 1 }]] [lindex $hops $step]]) }]
    }
    set out_hops [concat [list [lindex $legs($chain,out) 0]] [lmap cell $out_cells { occ::center $cell }] \
      [list [lindex $legs($chain,out) 1]]]
    for { set step 1 } { $step < [llength $out_hops] } { incr step } {
      set longest [expr { max($longest, [occ::distance [lindex $out_hops [expr { $step - 1 }]] [lindex $out_hops $step]]) }]
    }
    puts [format "scan chain %d: %d top cells in, %d out, longest hop %.1f um" $chain \
      [llength $in_cells] [llength $out_cells] $longest]
  }
}
