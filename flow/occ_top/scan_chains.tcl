# 32 chains, eight through each lane. Chain i runs from scan_in[i] on the south
# edge up the west column into lane i/8 at its scan_in[i mod 8], and from the
# lane's scan_out[i mod 8] through more top cells to scan_out[i]. The order
# comes from scan_order.py (see its description): chains 0 to 13 return along
# the north band and down the east column, chains 14 to 18 and 24 to 29 turn
# back in the west column, and the rest return straight down it. It also
# moves registers where the chains need a cell within a hop, and trades the
# places of scan ports of one kind. Here the places are written out, the
# script is run, its moves are made and legalized, and the script is run again
# on the legal places to give the order, which is stitched: in-leg, lockup
# into the lane, the lane's own chain, out-leg, and a lockup before the scan
# output where the out-leg ends on host_clk. The flow stops when the script
# finds no order: a cell left out, a leg without a path or a hop over its limit.
source $::env(OCC_FLOW)/lib.tcl

namespace eval scan {
  # Manhattan hop limit of the order, under the 200 um of the specification
  # to leave room for legalization and later repair moves
  variable limit 180.0
  # and on the legalized places, where only small repair moves follow
  variable order_limits {174.0 178.0 182.0 186.0 190.0}
  # the first pass a little under the rest, for the cells that legalization moves
  variable first_limit 172.0
  variable adapt_limit 176.0
  # the lane's eight chains hold 708 to 710 scan flops (test description of
  # run lane-5), which the top's shares make up
  variable options [list --east 0-13 --turn "14:120,3450;15-18:150,3250;24-29:100,1600" \
    --corner-rows 7 --margin 5 --spread 12 --lane-lengths 710,709,709,710,708,709,709,709]
}

proc scan::write_places { path } {
  set block [occ::block]
  set f [open $path w]
  set c [$block getCoreArea]
  puts $f "core [occ::um [$c xMin]] [occ::um [$c yMin]] [occ::um [$c xMax]] [occ::um [$c yMax]]"
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set b [$inst getBBox]
      puts $f "macro [$inst getName] [occ::um [$b xMin]] [occ::um [$b yMin]] [occ::um [$b xMax]] [occ::um [$b yMax]]"
    }
  }
  for { set lane 0 } { $lane < 4 } { incr lane } {
    foreach iterm [[$block findInst u_lane$lane] getITerms] {
      set name [[$iterm getMTerm] getName]
      if { [string match scan_in* $name] || [string match scan_out* $name] } {
        puts $f "lanepin u_lane$lane $name [join [occ::iterm_position $iterm]]"
      }
    }
  }
  for { set chain 0 } { $chain < 32 } { incr chain } {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      puts $f "port $port [join [occ::port_position $port]]"
    }
  }
  foreach inst [occ::scan_cells] {
    puts $f "cell [$inst getName] [join [occ::center $inst]] [occ::clock_root $inst]"
  }
  close $f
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

# Apply an order file: moves, port places and each leg's cells (into the
# caller's members array). Returns the counts of moved registers and ports.
proc scan::apply_order { order { moves_only 0 } } {
  upvar 1 members members
  set block [occ::block]
  set f [open $order]
  set moved 0
  set ports_moved 0
  # Names hold backslashes, so each line is split on spaces, not read as a list
  while { [gets $f line] >= 0 } {
    set words [split $line " "]
    set kind [lindex $words 0]
    if { $kind eq "move" } {
      lassign $words - name x y
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "scan chains: no instance $name"
      }
      set box [$inst getBBox]
      $inst setLocation [occ::dbu [expr { $x - [occ::um [$box getDX]] / 2.0 }]] \
        [occ::dbu [expr { $y - [occ::um [$box getDY]] / 2.0 }]]
      incr moved
    } elseif { $moves_only } {
      continue
    } elseif { $kind eq "port" } {
      lassign $words - name x y
      place_pin -pin_name $name -layer $::occ::pin_layer_vertical -location [list $x 0] \
        -pin_size {0.24 1.0} -force_to_die_boundary
      incr ports_moved
    } elseif { $kind eq "free" } {
      if { [llength $words] > 1 && [lindex $words 1] ne "" } {
        error "scan chains: cells left out of every chain: [lrange $words 1 end]"
      }
    } else {
      lassign $words chain way
      set members($chain,$way) {}
      foreach name [lrange $words 2 end] {
        if { $name eq "" } {
          continue
        }
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
          error "scan chains: no instance $name"
        }
        lappend members($chain,$way) $inst
      }
    }
  }
  close $f
  return [list $moved $ports_moved]
}

proc stitch_top_chains { { passes {1 2 3} } } {
  set block [occ::block]
  set chain_count 32
  # First pass: the registers move and are legalized. Second pass, on the
  # legal places: only unused cells move into a narrow place that a flow
  # still lacks, and are legalized. These two passes give moves only, and
  # their order may still fall short. Last pass: the order on the legal places,
  # with nothing moved, so that legalization adds no length to a hop; it takes
  # the first of its limits that the places allow. The flow stops if a pass
  # finds no order.
  foreach pass $passes {
    set places $::env(RESULTS_DIR)/scan_places_$pass.txt
    set order $::env(RESULTS_DIR)/scan_order_$pass.txt
    scan::write_places $places
    switch $pass {
      1 { set tries [list [list $::scan::first_limit]] }
      2 { set tries [list [list $::scan::adapt_limit --order-only --adapt]] }
      3 { set tries [lmap limit $::scan::order_limits { list $limit --order-only }] }
    }
    set done 0
    foreach try $tries {
      set limit [lindex $try 0]
      set extra [lrange $try 1 end]
      # a fixed hash seed, so that the order repeats exactly
      if { ![catch { exec env PYTHONHASHSEED=0 python3 $::env(OCC_FLOW)/occ_top/scan_order.py $places $order \
                       --limit $limit {*}$::scan::options {*}$extra } log] } {
        set done 1
        break
      }
      puts "scan chains: pass $pass at a limit of $limit um failed:\n$log"
    }
    if { !$done && $pass == 3 } {
      error "scan chains: pass $pass found no order"
    }
    puts $log
    puts "scan chains: pass $pass ordered at a limit of $limit um"
    lassign [scan::apply_order $order [expr { $pass < 3 }]] moved ports_moved
    puts "scan chains: pass $pass, $moved registers moved, $ports_moved scan ports moved"
    if { $pass < 3 && $moved } {
      set pad [expr { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0 }]
      set_placement_padding -global -left $pad -right $pad
      detailed_placement
    }
  }

  set worst 0.0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set lane [$block findInst u_lane[expr { $chain / 8 }]]
    set bit [expr { $chain % 8 }]
    set lane_in [$lane findITerm scan_in\[$bit\]]
    set lane_out [$lane findITerm scan_out\[$bit\]]
    set in_cells [keep_first_stages_inside $members($chain,in)]
    set out_cells [keep_first_stages_inside $members($chain,out)]

    set net [occ::shift_through top_chain${chain}_in $in_cells [occ::entry_net scan_in\[$chain\]]]
    occ::free_iterm $lane_in
    if { [llength $in_cells] } {
      set lane_net [odb::dbNet_create $block "top_chain${chain}_lane_in"]
      occ::lockup top_chain${chain}_lane_lockup $net [lindex $in_cells end] $lane_net
      $lane_in connect $lane_net
    } else {
      $lane_in connect $net
    }

    occ::free_iterm $lane_out
    set lane_net [odb::dbNet_create $block "top_chain${chain}_lane_out"]
    $lane_out connect $lane_net
    set net [occ::shift_through top_chain${chain}_out $out_cells $lane_net]
    if { [llength $out_cells] && [occ::clock_root [lindex $out_cells end]] ne "core_clk" } {
      set end_net [odb::dbNet_create $block "top_chain${chain}_end"]
      occ::lockup top_chain${chain}_end_lockup $net [lindex $out_cells end] $end_net
      set net $end_net
    }
    occ::drive_port scan_out\[$chain\] $net
    buffer_scan_output scan_out\[$chain\]

    # Hops as placed now, ports and lane pins included
    set longest 0.0
    set points [concat [list [occ::port_position scan_in\[$chain\]]] \
      [lmap cell $in_cells { occ::center $cell }] [list [occ::iterm_position $lane_in]]]
    set out_points [concat [list [occ::iterm_position $lane_out]] \
      [lmap cell $out_cells { occ::center $cell }] [list [occ::port_position scan_out\[$chain\]]]]
    foreach list [list $points $out_points] {
      for { set k 1 } { $k < [llength $list] } { incr k } {
        set longest [expr { max($longest, [occ::distance [lindex $list [expr { $k - 1 }]] [lindex $list $k]]) }]
      }
    }
    set worst [expr { max($worst, $longest) }]
    puts [format "scan chain %d: %d top cells in, %d out, longest hop %.1f um" $chain \
      [llength $in_cells] [llength $out_cells] $longest]
  }
  puts [format "scan chains: longest hop %.1f um" $worst]
}
