# Buffer trees that follow the placement on long nets of high fanout
#
# The resizer's fanout repair splits a net's loads without regard to where
# they are, so each beat word bit became five nets that all ran the height of
# the west column, and nets such as scan_en crossed the lanes, where the top
# has no horizontal track. Here the loads are split into compact groups, a
# buffer drives each group from its middle, and the groups' buffers are
# grouped again until the driver sees at most eight loads. The resizer then
# only sizes the buffers and adds repeaters along the trunk.
source $::env(OCC_FLOW)/lib.tcl

namespace eval occ {
  variable spine_count 0
  # the lanes' west and east edges and their middle, in database units
  variable lanes_west [[[[occ::block] findInst u_lane0] getBBox] xMin]
  variable lanes_east [[[[occ::block] findInst u_lane0] getBBox] xMax]
  variable lanes_middle [expr { ($lanes_west + $lanes_east) / 2 }]
}

proc occ::iterm_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Groups of at most limit items, each within span on both sides, by halving
# the items along their longer side
proc occ::split_groups { items limit span } {
  # Loads west and east of the lanes never share a buffer: the top has no
  # horizontal track over a lane, and such a branch overflowed there
  set xs [lmap item $items { lindex $item 1 }]
  if { [tcl::mathfunc::min {*}$xs] < $::occ::lanes_west && [tcl::mathfunc::max {*}$xs] > $::occ::lanes_east } {
    set west {}
    set east {}
    foreach item $items {
      if { [lindex $item 1] < $::occ::lanes_middle } {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    return [concat [occ::split_groups $west $limit $span] [occ::split_groups $east $limit $span]]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= $limit && max($dx, $dy) <= $span } {
    return [list $items]
  }
  set axis [expr { $dy >= $dx ? 2 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [occ::split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [occ::split_groups [lrange $sorted $half end] $limit $span]]
}

proc occ::spine_tree { net master fanout group_span } {
  variable spine_count
  set block [occ::block]
  set db_master [[ord::get_db] findMaster $master]

  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend items [list $iterm {*}[occ::iterm_point $iterm]]
    }
  }
  set fixed_loads 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr fixed_loads
    }
  }

  # Each level groups the loads of the level below, with twice the span
  set added 0
  set span [occ::dbu $group_span]
  while { [llength $items] + $fixed_loads > $fanout } {
    set next {}
    set merged 0
    foreach group [occ::split_groups $items [expr { $fanout - 1 }] $span] {
      if { [llength $group] < 2 } {
        lappend next {*}$group
        continue
      }
      set name spine_buffer_$spine_count
      incr spine_count
      set buffer [odb::dbInst_create $block $db_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
        set x [expr { $x + [lindex $item 1] }]
        set y [expr { $y + [lindex $item 2] }]
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr merged
      incr added
    }
    set items $next
    set span [expr { 2 * $span }]
    if { !$merged } {
      break
    }
  }
  return $added
}

# Clock nets are left to the tree builder
proc occ::is_clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [regexp {^(CLK|core_clk|[AB]_CLK|[AB]_BIST_CLK)$} [[$iterm getMTerm] getName]] } {
      return 1
    }
  }
  return 0
}

# Signal nets whose loads spread over more than 400 um
set nets 0
set buffers 0
foreach net [[occ::block] getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 10 } {
    continue
  }
  if { [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]] } {
    continue
  }
  if { [occ::is_clock_net $net] } {
    continue
  }
  set box [$net getTermBBox]
  if { max([$box dx], [$box dy]) < [occ::dbu 400.0] } {
    continue
  }
  set added [occ::spine_tree $net sg13g2_buf_4 8 200.0]
  if { $added } {
    incr nets
    incr buffers $added
  }
}
puts "spine_buffers: $buffers buffers on $nets nets"
