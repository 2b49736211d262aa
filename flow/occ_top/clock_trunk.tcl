# Core clock trunk, built before the tree
#
# The top's core_clk registers stand in a ring around the lanes, where the
# tree builder's H-tree crosses the lanes and detours round them: its first
# try put the registers 4.3 to 10.9 ns after the port. Here the registers are
# split into regions (each lane's part of the west and east columns, and the
# two halves of the north band), a tap buffer drives each region from its
# middle, and a trunk of repeaters reaches the taps: up and down the west
# column, across the channel between u_lane1 and u_lane2 to the east column,
# and along the north band from both columns. The tree builder then builds a
# tree below each tap only, and post_cts.tcl balances the taps.
source $::env(OCC_FLOW)/lib.tcl

# Hooks are sourced inside a procedure, and the procedures below share these
global south pitch lane_west lane_east lane0_top middle_x repeater_master

set block [occ::block]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step 350.0

# Outline
set south $::env(SOUTH_BAND)
set lane_height $::env(LANE_HEIGHT)
set pitch [expr { $lane_height + $::env(LANE_CHANNEL) }]
set lane_west $::env(WEST_COLUMN)
set lane_east [expr { $lane_west + $::env(LANE_WIDTH) }]
set die [$block getDieArea]
set die_width [occ::um [$die dx]]
set lane0_top [expr { $south + 3 * $pitch + $lane_height }]
set list0 [[occ::macro RM_IHPSG13_1P_512x64_* {u_list0[./]u_macro$}] getBBox]
set west_x [expr { $lane_west / 2.0 }]
set east_x [expr { ($lane_east + $die_width) / 2.0 }]
set north_y [expr { ($lane0_top + [occ::um [$list0 yMin]]) / 2.0 }]
set crossing_y [expr { $south + 2 * $pitch - $::env(LANE_CHANNEL) / 2.0 }]
set middle_x [expr { $die_width / 2.0 }]

proc occ::clock_region { x y } {
  global south pitch lane_west lane_east lane0_top middle_x
  if { $y > $lane0_top } {
    return [expr { $x < $middle_x ? "north_west" : "north_east" }]
  }
  set lane [expr { 3 - max(0, min(3, int(($y - $south) / $pitch))) }]
  if { $x > $lane_east || ($x >= $lane_west && $x > $middle_x) } {
    return east$lane
  }
  return west$lane
}

# A new net driven by a new cell at (x, y) in microns, fed from a net
proc occ::clock_cell { master name x y input_net } {
  set block [occ::block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [occ::dbu $x] [occ::dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters every step along a path of points, from a net; returns the net at
# each repeater with its position, the last one at the path's end
proc occ::repeater_path { name input_net path step } {
  global repeater_master
  set nodes {}
  set net $input_net
  set count 0
  set carried 0.0
  for { set k 1 } { $k < [llength $path] } { incr k } {
    lassign [lindex $path [expr { $k - 1 }]] ax ay
    lassign [lindex $path $k] bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    set parts [expr { max(1, int(ceil(($length + $carried) / $step))) }]
    for { set part 1 } { $part <= $parts } { incr part } {
      set t [expr { double($part) / $parts }]
      set x [expr { $ax + $t * ($bx - $ax) }]
      set y [expr { $ay + $t * ($by - $ay) }]
      set net [occ::clock_cell $repeater_master ${name}_$count $x $y $net]
      lappend nodes [list $net $x $y]
      incr count
    }
  }
  return $nodes
}

# Sinks by region; the lanes stay on the port's net for now
set port_net [[$block findBTerm core_clk] getNet]
array set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] || ![$iterm isInputSignal] } {
    continue
  }
  lassign [occ::center $inst] x y
  lappend sinks([occ::clock_region $x $y]) $iterm
}

# Root beside the port, and the trunk
lassign [occ::port_position core_clk] port_x port_y
set root [occ::clock_cell $repeater_master core_clock_root [expr { $port_x + 20.0 }] $port_y $port_net]
foreach iterm [$port_net getITerms] {
  if { [[$iterm getInst] getName] ne "core_clock_root" } {
    $iterm disconnect
    $iterm connect $root
  }
}
set west_top [expr { $north_y }]
set west_bottom [expr { $south / 2.0 }]
set trunk [dict create]
dict set trunk west_up [occ::repeater_path core_clock_west_up $root \
  [list [list [expr { $port_x + 20.0 }] $port_y] [list $west_x $port_y] [list $west_x $west_top] [list [expr { $middle_x - 300.0 }] $west_top]] $repeater_step]
dict set trunk west_down [occ::repeater_path core_clock_west_down $root \
  [list [list [expr { $port_x + 20.0 }] $port_y] [list $west_x $port_y] [list $west_x $west_bottom]] $repeater_step]

# The channel crossing has no rows, so one repeater drives it from the west
# column and the next stands in the east column
set crossing_start ""
foreach node [dict get $trunk west_up] {
  lassign $node net x y
  if { $x == $west_x && $y <= $crossing_y } {
    set crossing_start $net
  }
}
set east_hub [occ::clock_cell $repeater_master core_clock_crossing $west_x $crossing_y $crossing_start]
set east_entry [occ::clock_cell $repeater_master core_clock_east $east_x $crossing_y $east_hub]
dict set trunk east_up [occ::repeater_path core_clock_east_up $east_entry \
  [list [list $east_x $crossing_y] [list $east_x $west_top] [list [expr { $middle_x + 300.0 }] $west_top]] $repeater_step]
dict set trunk east_down [occ::repeater_path core_clock_east_down $east_entry \
  [list [list $east_x $crossing_y] [list $east_x $west_bottom]] $repeater_step]

# Each region's tap on the nearest trunk node of its side
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach region [lsort [array names sinks]] {
  set x 0.0
  set y 0.0
  foreach iterm $sinks($region) {
    lassign [occ::center [$iterm getInst]] sink_x sink_y
    set x [expr { $x + $sink_x }]
    set y [expr { $y + $sink_y }]
  }
  set x [expr { $x / [llength $sinks($region)] }]
  set y [expr { $y / [llength $sinks($region)] }]

  set best ""
  set best_distance 1e9
  foreach side [expr { [string match *east* $region] ? {east_up east_down} : {west_up west_down} }] {
    foreach node [dict get $trunk $side] {
      lassign $node net node_x node_y
      set distance [expr { abs($node_x - $x) + abs($node_y - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  set tap [occ::clock_cell $tap_master clock_tap_$region $x $y $best]
  foreach iterm $sinks($region) {
    $iterm disconnect
    $iterm connect $tap
  }
  puts [format "clock_trunk: tap %-11s %4d sinks at (%.0f %.0f), %.0f um from the trunk" $region \
    [llength $sinks($region)] $x $y $best_distance]
}

# Each lane's clock pin on the nearest node of the west trunk
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set iterm [[$block findInst $lane] findITerm core_clk]
  lassign [occ::iterm_position $iterm] x y
  set best ""
  set best_distance 1e9
  foreach side {west_up west_down} {
    foreach node [dict get $trunk $side] {
      lassign $node net node_x node_y
      set distance [expr { abs($node_x - $x) + abs($node_y - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "clock_trunk: %s core_clk at (%.0f %.0f), %.0f um from the trunk" $lane $x $y $best_distance]
}
puts "clock_trunk: [llength [concat {*}[dict values $trunk]]] trunk repeaters"

# The tree builder works below the taps and the clock gates, and on the other clocks
set clock_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [string match clock_tap_*_net $name] || $name in {host_clk tck} } {
    lappend clock_nets $name
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK" } {
      lappend clock_nets $name
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $clock_nets]
puts "clock_trunk: trees below [llength $clock_nets] nets: $clock_nets"
