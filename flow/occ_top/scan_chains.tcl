# 32 chains, eight through each lane. Chain i runs from scan_in[i] on the south
# edge up the west column into lane i/8 at its scan_in[i mod 8], and from the
# lane's scan_out[i mod 8] through more top cells to scan_out[i]. The way back
# depends on the lane, so that the north band and the east column have chains
# passing them:
#   u_lane0          up the west column, east along the north band, down the east column
#   u_lane1          up the west column, along the north band to its middle and
#                    back, down the west column
#   u_lane2, u_lane3 down the west column
# Each leg is a path of waypoints. Every leg first takes the nearest free cell
# at each step of its path, then the rest go to the nearest leg with room, and
# each leg is shifted in the order of its path.
source $::env(OCC_FLOW)/lib.tcl

# Distance from a point to a path and how far along the path its nearest point lies
proc path_position { point path } {
  set best ""
  set start 0.0
  for { set k 1 } { $k < [llength $path] } { incr k } {
    set a [lindex $path [expr { $k - 1 }]]
    set b [lindex $path $k]
    set length [occ::distance $a $b]
    lassign [occ::along $point $a $b] distance t
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [expr { $start + $t * $length }]]
    }
    set start [expr { $start + $length }]
  }
  return $best
}

# Points every step microns along a path, the first half a step from its start
proc path_steps { path step } {
  set points {}
  set carried [expr { $step / 2.0 }]
  for { set k 1 } { $k < [llength $path] } { incr k } {
    lassign [lindex $path [expr { $k - 1 }]] ax ay
    lassign [lindex $path $k] bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    for { set d [expr { $step - $carried }] } { $d < $length } { set d [expr { $d + $step }] } {
      set t [expr { $d / $length }]
      lappend points [list [expr { $ax + $t * ($bx - $ax) }] [expr { $ay + $t * ($by - $ay) }]]
    }
    set carried [expr { fmod($carried + $length, $step) }]
  }
  return $points
}

# Shorten hops over the limit: take a cell of another leg that lies between
# the hop's ends, where that leg can do without it and both chains stay within
# slack cells of their shares, else reverse a stretch of the leg. legs holds
# for each leg its chain, its start and end points and its cells.
proc mend_legs { legs where_name limit shares slack } {
  upvar 1 $where_name where
  set count [dict create]
  foreach leg $legs {
    dict incr count [lindex $leg 0] [llength [lindex $leg 3]]
  }
  set given_up [dict create]
  for { set round 0 } { $round < 1000 } { incr round } {
    set worst 0.0
    set at ""
    set index 0
    foreach leg $legs {
      lassign $leg chain start end cells
      set points [concat [list $start] [lmap cell $cells { set where($cell) }] [list $end]]
      for { set k 1 } { $k < [llength $points] } { incr k } {
        set hop [occ::distance [lindex $points [expr { $k - 1 }]] [lindex $points $k]]
        if { $hop > $limit && $hop > $worst && ![dict exists $given_up $index,$k] } {
          set worst $hop
          set at [list $index $k]
        }
      }
      incr index
    }
    if { $at eq "" } {
      break
    }
    lassign $at index k
    lassign [lindex $legs $index] chain start end cells
    set points [concat [list $start] [lmap cell $cells { set where($cell) }] [list $end]]
    set a [lindex $points [expr { $k - 1 }]]
    set b [lindex $points $k]

    # A cell from another leg
    set best ""
    set best_hop $worst
    set other 0
    foreach leg $legs {
      lassign $leg other_chain other_start other_end other_cells
      if { $other != $index && ($other_chain == $chain ||
           ([dict get $count $other_chain] > [lindex $shares $other_chain] - $slack &&
            [dict get $count $chain] < [lindex $shares $chain] + $slack)) } {
        set other_points [concat [list $other_start] [lmap cell $other_cells { set where($cell) }] [list $other_end]]
        for { set m 1 } { $m < [llength $other_points] - 1 } { incr m } {
          set c [lindex $other_points $m]
          set hop [expr { max([occ::distance $a $c], [occ::distance $c $b]) }]
          if { $hop < $best_hop &&
               [occ::distance [lindex $other_points [expr { $m - 1 }]] [lindex $other_points [expr { $m + 1 }]]] <= $limit } {
            set best [list $other [expr { $m - 1 }]]
            set best_hop $hop
          }
        }
      }
      incr other
    }
    if { $best ne "" } {
      lassign $best other m
      set other_leg [lindex $legs $other]
      set moved [lindex $other_leg 3 $m]
      lset legs $other 3 [lreplace [lindex $other_leg 3] $m $m]
      lset legs $index 3 [linsert $cells [expr { $k - 1 }] $moved]
      dict incr count [lindex $other_leg 0] -1
      dict incr count $chain
      continue
    }

    # A reversed stretch: a is followed by cell j, and cell k-1 by what came after j
    set reversed ""
    for { set j [expr { $k + 1 }] } { $j < [llength $points] - 1 } { incr j } {
      if { [occ::distance $a [lindex $points $j]] <= $limit &&
           [occ::distance $b [lindex $points [expr { $j + 1 }]]] <= $limit } {
        set reversed $j
        break
      }
    }
    if { $reversed ne "" } {
      set first [expr { $k - 1 }]
      set last [expr { $reversed - 1 }]
      lset legs $index 3 [concat [lrange $cells 0 [expr { $first - 1 }]] \
        [lreverse [lrange $cells $first $last]] [lrange $cells [expr { $last + 1 }] end]]
      continue
    }
    dict set given_up $index,$k 1
  }
  return $legs
}

# A synchronizer's first stage may feed only its second stage and the next
# scan cell of its own clock. Where a first stage would end a run of its
# clock, and so feed a lockup latch, it trades places with the cell before it.
# Every leg ends in a lockup latch or a port, so the last cell counts as a run's end.
proc keep_first_stages_inside { cells } {
  for { set k [expr { [llength $cells] - 1 }] } { $k > 0 } { incr k -1 } {
    set cell [lindex $cells $k]
    set clock [occ::clock_root $cell]
    set last [expr { $k == [llength $cells] - 1 || [occ::clock_root [lindex $cells [expr { $k + 1 }]]] ne $clock }]
    if { $last && [string match *first_stage* [$cell getName]] } {
      set before [lindex $cells [expr { $k - 1 }]]
      if { [occ::clock_root $before] eq $clock && ![string match *first_stage* [$before getName]] } {
        lset cells [expr { $k - 1 }] $cell
        lset cells $k $before
      } else {
        puts "scan chains: [$cell getName] ends a run of $clock, with no cell of that clock before it"
      }
    }
  }
  return $cells
}

# The output port gets a buffer of its own where the flow has given it none
proc buffer_scan_output { port_name } {
  set block [occ::block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  set name [string map {[ _ ] {}} $port_name]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [occ::port_position $port_name] x y
  $buffer setLocation [occ::dbu $x] [occ::dbu $y]
  $buffer setPlacementStatus PLACED
}

proc stitch_top_chains { } {

  set block [occ::block]
  set chain_count 32
  set cells [occ::scan_cells]
  set total [llength $cells]
  set step 190.0
  set reach 150.0

  # Lines the legs follow: the middle of each column, and of the strip between
  # u_lane0 and the list SRAMs
  set core [$block getCoreArea]
  set lane0 [[$block findInst u_lane0] getBBox]
  set list0 [[occ::macro RM_IHPSG13_1P_512x64_* {u_list0[./]u_macro$}] getBBox]
  set west_x [expr { ([occ::um [$core xMin]] + [occ::um [$lane0 xMin]]) / 2.0 }]
  set east_x [expr { ([occ::um [$lane0 xMax]] + [occ::um [$core xMax]]) / 2.0 }]
  set north_y [expr { ([occ::um [$lane0 yMax]] + [occ::um [$list0 yMin]]) / 2.0 }]
  set turn_x [expr { ([occ::um [$lane0 xMin]] + [occ::um [$lane0 xMax]]) / 2.0 }]

  # Legs, and a share of the top's cells for each chain. The chains that
  # cover the north band and the east column have a longer way and get a few
  # more cells, within the 2% the lengths may differ.
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set lane [$block findInst u_lane[expr { $chain / 8 }]]
    set bit [expr { $chain % 8 }]
    set lane_in($chain) [$lane findITerm scan_in\[$bit\]]
    set lane_out($chain) [$lane findITerm scan_out\[$bit\]]
    set in_pin [occ::port_position scan_in\[$chain\]]
    set out_pin [occ::port_position scan_out\[$chain\]]
    set entry [occ::iterm_position $lane_in($chain)]
    set exit [occ::iterm_position $lane_out($chain)]
    set paths($chain,in) [list $in_pin [list $west_x [lindex $in_pin 1]] [list $west_x [lindex $entry 1]] $entry]
    set share [expr { $total / $chain_count + 4 }]
    switch [expr { $chain / 8 }] {
      0 {
        set paths($chain,out) [list $exit [list $west_x [lindex $exit 1]] [list $west_x $north_y] \
          [list $east_x $north_y] [list $east_x [lindex $out_pin 1]] $out_pin]
      }
      1 {
        set paths($chain,out) [list $exit \
          [list [expr { $west_x + 40.0 }] [lindex $exit 1]] [list [expr { $west_x + 40.0 }] [expr { $north_y + 20.0 }]] \
          [list $turn_x [expr { $north_y + 20.0 }]] [list $turn_x [expr { $north_y - 20.0 }]] \
          [list [expr { $west_x - 40.0 }] [expr { $north_y - 20.0 }]] \
          [list [expr { $west_x - 40.0 }] [lindex $out_pin 1]] $out_pin]
      }
      default {
        set paths($chain,out) [list $exit [list $west_x [lindex $exit 1]] [list $west_x [lindex $out_pin 1]] $out_pin]
        set share [expr { $total / $chain_count - 4 }]
      }
    }
    set room($chain) $share
    set taken($chain,in) {}
    set taken($chain,out) {}
  }

  # Shares add up to the total: the last chains take what is left over
  set given 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    incr given $room($chain)
  }
  for { set chain [expr { $chain_count - 1 }] } { $given != $total } { incr chain -1 } {
    set change [expr { $given < $total ? 1 : -1 }]
    incr room([expr { ($chain + $chain_count) % $chain_count }]) $change
    incr given $change
  }

  # Free cells in 100 um bins
  set bin 100.0
  array set bins {}
  foreach cell $cells {
    set here [occ::center $cell]
    set where($cell) $here
    lappend bins([expr { int([lindex $here 0] / $bin) }],[expr { int([lindex $here 1] / $bin) }]) $cell
  }
  array set placed {}

  # A cell at every step of every leg, the steps of all legs taken in turn
  set stops {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    foreach leg {in out} {
      set index 0
      foreach point [path_steps $paths($chain,$leg) $step] {
        lappend stops [list $index $chain $leg $point]
        incr index
      }
    }
  }
  foreach stop [lsort -integer -index 0 $stops] {
    lassign $stop index chain leg point
    if { $room($chain) == 0 } {
      continue
    }
    lassign $point px py
    set best ""
    set best_distance $reach
    for { set bx [expr { int($px / $bin) - 1 }] } { $bx <= int($px / $bin) + 1 } { incr bx } {
      for { set by [expr { int($py / $bin) - 1 }] } { $by <= int($py / $bin) + 1 } { incr by } {
        if { ![info exists bins($bx,$by)] } {
          continue
        }
        foreach cell $bins($bx,$by) {
          if { [info exists placed($cell)] } {
            continue
          }
          set distance [occ::distance $point $where($cell)]
          if { $distance < $best_distance } {
            set best $cell
            set best_distance $distance
          }
        }
      }
    }
    if { $best ne "" } {
      set placed($best) $chain
      incr room($chain) -1
      lappend taken($chain,$leg) [list [lindex [path_position $where($best) $paths($chain,$leg)] 1] $best]
    }
  }

  # The rest to the nearest leg of a chain that has room, nearest pairs first
  set pairs {}
  foreach cell $cells {
    if { [info exists placed($cell)] } {
      continue
    }
    for { set chain 0 } { $chain < $chain_count } { incr chain } {
      foreach leg {in out} {
        lappend pairs [list {*}[path_position $where($cell) $paths($chain,$leg)] $cell $chain $leg]
      }
    }
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance position cell chain leg
    if { [info exists placed($cell)] || $room($chain) == 0 } {
      continue
    }
    set placed($cell) $chain
    incr room($chain) -1
    lappend taken($chain,$leg) [list $position $cell]
  }

  # Mend the hops, keeping each chain within two cells of its share
  set legs {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend legs [list $chain [occ::port_position scan_in\[$chain\]] [occ::iterm_position $lane_in($chain)] \
      [lmap entry [lsort -real -index 0 $taken($chain,in)] { lindex $entry 1 }]]
    lappend legs [list $chain [occ::iterm_position $lane_out($chain)] [occ::port_position scan_out\[$chain\]] \
      [lmap entry [lsort -real -index 0 $taken($chain,out)] { lindex $entry 1 }]]
  }
  set shares {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend shares [expr { [llength $taken($chain,in)] + [llength $taken($chain,out)] }]
  }
  set legs [mend_legs $legs where 190.0 $shares 2]

  # The cells of any other clock than the leg's first in one run, where the
  # first of them stands, so that a leg needs few lockup latches
  set index 0
  foreach leg $legs {
    set cells [lindex $leg 3]
    set runs [dict create]
    foreach cell $cells {
      dict lappend runs [occ::clock_root $cell] $cell
    }
    set first [occ::clock_root [lindex $cells 0]]
    set ordered {}
    foreach cell $cells {
      set clock [occ::clock_root $cell]
      if { $clock eq $first } {
        lappend ordered $cell
      } elseif { [dict exists $runs $clock] } {
        lappend ordered {*}[dict get $runs $clock]
        dict unset runs $clock
      }
    }
    lset legs $index 3 [keep_first_stages_inside $ordered]
    incr index
  }

  # Stitch: in-leg, lockup into the lane, the lane's own chain, out-leg, and a
  # lockup before the scan output where the out-leg ends on host_clk
  set worst 0.0
  set latches 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set in_cells [lindex $legs [expr { 2 * $chain }] 3]
    set out_cells [lindex $legs [expr { 2 * $chain + 1 }] 3]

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
    set net [occ::shift_through top_chain${chain}_out $out_cells $lane_net]
    if { [llength $out_cells] && [occ::clock_root [lindex $out_cells end]] ne "core_clk" } {
      set end_net [odb::dbNet_create $block "top_chain${chain}_end"]
      occ::lockup top_chain${chain}_end_lockup $net [lindex $out_cells end] $end_net
      set net $end_net
    }
    occ::drive_port scan_out\[$chain\] $net
    buffer_scan_output scan_out\[$chain\]

    set longest 0.0
    set span ""
    foreach { from leg to } [list scan_in\[$chain\] in $lane_in($chain) $lane_out($chain) out scan_out\[$chain\]] {
      set points [list [expr { [string match scan* $from] ? [occ::port_position $from] : [occ::iterm_position $from] }]]
      foreach cell [expr { $leg eq "in" ? $in_cells : $out_cells }] {
        lappend points $where($cell)
      }
      lappend points [expr { [string match scan* $to] ? [occ::port_position $to] : [occ::iterm_position $to] }]
      for { set k 1 } { $k < [llength $points] } { incr k } {
        set hop [occ::distance [lindex $points [expr { $k - 1 }]] [lindex $points $k]]
        if { $hop > $longest } {
          set longest $hop
          set span [format "(%.0f %.0f) to (%.0f %.0f)" {*}[lindex $points [expr { $k - 1 }]] {*}[lindex $points $k]]
        }
      }
    }
    set worst [expr { max($worst, $longest) }]
    puts [format "scan chain %d: %d top cells in, %d out, longest hop %.1f um %s" $chain \
      [llength $in_cells] [llength $out_cells] $longest $span]
  }
  puts [format "scan chains: %d top cells, longest hop %.1f um" $total $worst]
}
