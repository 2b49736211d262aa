# Shared procedures for the occ_lane and occ_top flows

namespace eval occ {
  variable dbu_per_um 1000
}

proc occ::block { } {
  return [ord::get_db_block]
}

proc occ::dbu { microns } {
  return [expr { round($microns * [[occ::block] getDbUnitsPerMicron]) }]
}

proc occ::um { dbu } {
  return [expr { double($dbu) / [[occ::block] getDbUnitsPerMicron] }]
}

# Instances of a master, optionally narrowed by a regular expression on the name
proc occ::instances_of { master_pattern { name_regexp .* } } {
  set found {}
  foreach inst [[occ::block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] &&
         [regexp -- $name_regexp [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command occ::compare_names $found]
}

proc occ::compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# The one instance of a master whose hierarchical name matches, e.g. u_buffer2/u_macro
proc occ::macro { master_pattern name_regexp } {
  set found [occ::instances_of $master_pattern $name_regexp]
  if { [llength $found] != 1 } {
    utl::error FLW 1 "expected one $master_pattern matching $name_regexp, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower-left corner at (x, y) in microns and fix it
proc occ::place_macro_at { inst x y orient } {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x_dbu [expr { [occ::dbu $x] / $grid * $grid }]
  set y_dbu [expr { [occ::dbu $y] / $grid * $grid }]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s at (%9.3f %9.3f) to (%9.3f %9.3f)" [$inst getName] $orient \
    [occ::um [$box xMin]] [occ::um [$box yMin]] [occ::um [$box xMax]] [occ::um [$box yMax]]]
}

# Ports of a bus, lowest bit first; a scalar port is a bus of one
proc occ::bus_ports { bus } {
  set bits {}
  foreach bterm [[occ::block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $bus } {
      lappend bits [list 0 $name]
    } elseif { [regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]\$" $name -> bit] } {
      lappend bits [list $bit $name]
    }
  }
  if { ![llength $bits] } {
    utl::error FLW 2 "no port named $bus"
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# Slices of a bus, e.g. field f of wr_data is occ::bus_slice wr_data 30 f
proc occ::bus_slice { bus width index } {
  return [lrange [occ::bus_ports $bus] [expr { $width * $index }] [expr { $width * ($index + 1) - 1 }]]
}

# Pins go on Metal3 on the west and east edges and on Metal2 on the north and
# south edges, on the tracks of make_tracks.tcl. The positions in use are kept
# per edge, so that no two pins share a track.
namespace eval occ {
  variable pin_layer_horizontal Metal3
  variable pin_pitch_horizontal 0.42
  variable pin_layer_vertical Metal2
  variable pin_pitch_vertical 0.48
  variable used_slots
  array set used_slots {}
}

# Place a pin on an edge at the free track nearest to the wanted position (microns along the edge)
proc occ::place_edge_pin { name edge along } {
  variable used_slots
  set die [[occ::block] getDieArea]
  set die_width [occ::um [$die dx]]
  set die_height [occ::um [$die dy]]
  if { $edge in {west east} } {
    set layer $::occ::pin_layer_horizontal
    set pitch $::occ::pin_pitch_horizontal
    set limit $die_height
  } else {
    set layer $::occ::pin_layer_vertical
    set pitch $::occ::pin_pitch_vertical
    set limit $die_width
  }

  # Search outwards for a free track
  set slot [expr { round($along / $pitch) }]
  set last [expr { int(($limit - 2.0) / $pitch) }]
  set first [expr { int(ceil(2.0 / $pitch)) }]
  for { set step 0 } { $step < 2 * $last } { incr step } {
    set candidate [expr { $slot + (($step % 2) ? -($step + 1) / 2 : $step / 2) }]
    if { $candidate < $first || $candidate > $last } {
      continue
    }
    set key $edge,$candidate
    set free 1
    foreach neighbour [list [expr { $candidate - 1 }] $candidate [expr { $candidate + 1 }]] {
      if { [info exists used_slots($edge,$neighbour)] } {
        set free 0
      }
    }
    if { $free } {
      break
    }
  }
  set used_slots($key) $name
  set position [expr { $candidate * $pitch }]

  switch $edge {
    west { set location [list 0 $position] }
    east { set location [list $die_width $position] }
    south { set location [list $position 0] }
    north { set location [list $position $die_height] }
  }
  if { $edge in {west east} } {
    set size {1.0 0.24}
  } else {
    set size {0.24 1.0}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread a list of pins evenly over a stretch of an edge, in list order
proc occ::spread_pins { names edge from to } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    occ::place_edge_pin $name $edge [expr { $from + ($index + 0.5) * $step }]
    incr index
  }
}

proc occ::free_slots { } {
  variable used_slots
  array unset used_slots
}

# Mark the tracks of pins placed earlier as taken
proc occ::claim_placed_pins { } {
  variable used_slots
  set die [[occ::block] getDieArea]
  foreach bterm [[occ::block] getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [occ::um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set y [occ::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      if { [$box xMin] <= [$die xMin] } {
        set used_slots(west,[expr { round($y / $::occ::pin_pitch_horizontal) }]) [$bterm getName]
      } elseif { [$box xMax] >= [$die xMax] } {
        set used_slots(east,[expr { round($y / $::occ::pin_pitch_horizontal) }]) [$bterm getName]
      } elseif { [$box yMin] <= [$die yMin] } {
        set used_slots(south,[expr { round($x / $::occ::pin_pitch_vertical) }]) [$bterm getName]
      } else {
        set used_slots(north,[expr { round($x / $::occ::pin_pitch_vertical) }]) [$bterm getName]
      }
    }
  }
}

# Flop masters and their scan twins
namespace eval occ {
  variable scan_twin
  array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
}

# Replace every flop not matched by skip_regexp with its scan twin. The scan
# pins are tied off until stitching: SCE to scan_enable_net, SCD to the flop's own Q.
proc occ::scan_replace { scan_enable_port { skip_regexp {^$} } } {
  variable scan_twin
  set block [occ::block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if { $enable_net eq "NULL" } {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $enable_net
  }
  set replaced 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![info exists scan_twin($master_name)] } {
      continue
    }
    set name [$inst getName]
    if { [regexp -- $skip_regexp $name] } {
      incr skipped
      continue
    }
    set twin [$db findMaster $scan_twin($master_name)]

    # Keep each pin's net, then rebuild the flop under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach { pin net } $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net

    # Until stitching, each flop shifts its own output
    set q_net [[$scan_inst findITerm Q] getNet]
    if { $q_net eq "NULL" } {
      set q_net [odb::dbNet_create $block "${name}_scan_q"]
      [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    incr replaced
  }
  puts "scan_replace: $replaced flops replaced, $skipped left as they are"
  return $replaced
}

proc occ::scan_cells { { regexp_filter .* } } {
  variable scan_twin
  set twins [lmap { plain scan } [array get scan_twin] { set scan }]
  set found {}
  foreach inst [[occ::block] getInsts] {
    if { [[$inst getMaster] getName] in $twins && [regexp -- $regexp_filter [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc occ::center { inst } {
  set box [$inst getBBox]
  return [list [occ::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [occ::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc occ::distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# The net on a port, made if the port has none, and freed of tie cells
proc occ::port_net { port_name } {
  set block [occ::block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net ne "NULL" && [llength [$net getBTerms]] > 1 } {
    $bterm disconnect
    set net NULL
  }
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${port_name}_scan"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      $iterm disconnect
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# Connect a chain of scan cells between two ports and end it in a lockup latch.
# cells is the shift order. The latch opens while the last cell's clock is low,
# so the next cell, on another tree, samples data that was launched half a cycle earlier.
proc occ::stitch_chain { name in_port out_port cells } {
  set net [occ::shift_through $name $cells [occ::port_net $in_port]]
  return [occ::lockup ${name}_lockup $net [lindex $cells end] [occ::port_net $out_port]]
}

# Longest hop of a chain in microns, from the scan-in pin to the lockup latch
proc occ::longest_hop { cells } {
  set longest 0.0
  set previous {}
  foreach cell $cells {
    set here [occ::center $cell]
    if { [llength $previous] } {
      set longest [expr { max($longest, [occ::distance $previous $here]) }]
    }
    set previous $here
  }
  return $longest
}

proc occ::port_position { port_name } {
  set bterm [[occ::block] findBTerm $port_name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [occ::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [occ::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  return {}
}

# Split scan cells into balanced chains that each leave the west edge, run east
# and come back. The core is cut into columns, and in each column a cell's
# height is taken relative to the column's span of cells, with the span
# allowed to change by at most slope times the column width from one column to
# the next. Where the lane's logic band meets the full-height regions east and
# west of the SRAM strips, the chains so fan out gradually instead of jumping.
# Chain i takes slice 2i on the way east and slice 2i+1 on the way back, so
# chain 0 is the northernmost.
proc occ::snake_chains { cells chain_count column_width { slope 0.5 } } {
  set slice_count [expr { 2 * $chain_count }]

  # Columns of cells, west to east
  array set columns {}
  foreach cell $cells {
    lassign [occ::center $cell] x y
    lappend columns([expr { int($x / $column_width) }]) [list $cell $x $y]
  }
  set column_keys [lsort -integer [array names columns]]

  # Each column's span, limited by its neighbours'
  array set low {}
  array set high {}
  foreach key $column_keys {
    set heights [lsort -real [lmap entry $columns($key) { lindex $entry 2 }]]
    set low($key) [lindex $heights 0]
    set high($key) [lindex $heights end]
  }
  set step [expr { $slope * $column_width }]
  foreach order [list $column_keys [lreverse $column_keys]] {
    set previous ""
    foreach key $order {
      if { $previous ne "" } {
        set reach [expr { $step * abs($key - $previous) }]
        set high($key) [expr { min($high($key), $high($previous) + $reach) }]
        set low($key) [expr { max($low($key), $low($previous) - $reach) }]
      }
      set previous $key
    }
  }

  # Slices by relative height, north first
  array set slices {}
  foreach key $column_keys {
    for { set slice 0 } { $slice < $slice_count } { incr slice } {
      set slices($key,$slice) {}
    }
    set span [expr { max($high($key) - $low($key), 1.0) }]
    foreach entry [lsort -real -decreasing -index 2 $columns($key)] {
      set depth [expr { ($high($key) - [lindex $entry 2]) / $span }]
      set slice [expr { min($slice_count - 1, max(0, int($depth * $slice_count))) }]
      lappend slices($key,$slice) $entry
    }
  }

  # Even out the chains: move cells across each boundary between chain i and
  # i+1, each time from the column where the giving slice is thickest, so that
  # no slice is emptied and the heights in each column stay in order
  set total [llength $cells]
  for { set boundary 0 } { $boundary < $chain_count - 1 } { incr boundary } {
    set wanted 0
    set have 0
    for { set chain 0 } { $chain <= $boundary } { incr chain } {
      incr wanted [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
      foreach key $column_keys {
        incr have [llength $slices($key,[expr { 2 * $chain }])]
        incr have [llength $slices($key,[expr { 2 * $chain + 1 }])]
      }
    }
    set upper [expr { 2 * $boundary + 1 }]
    set lower [expr { 2 * $boundary + 2 }]
    set moves [expr { $wanted - $have }]
    while { $moves != 0 } {
      # The giving chain's slices nearest the boundary first: a slice that is
      # empty in a column leaves its neighbour next to the boundary there
      if { $moves > 0 } {
        set givers [list $lower [expr { $lower + 1 }]]
        set taker $upper
      } else {
        set givers [list $upper [expr { $upper - 1 }]]
        set taker $lower
      }
      set thickest ""
      foreach giver $givers {
        foreach key $column_keys {
          if { [llength $slices($key,$giver)] &&
               ($thickest eq "" || [llength $slices($key,$giver)] > [llength $slices($thickest,$giver)]) } {
            set thickest $key
          }
        }
        if { $thickest ne "" } {
          break
        }
      }
      if { $thickest eq "" } {
        utl::error FLW 3 "scan chains can't be balanced across boundary $boundary"
      }
      if { $moves > 0 } {
        lappend slices($thickest,$taker) [lindex $slices($thickest,$giver) 0]
        set slices($thickest,$giver) [lrange $slices($thickest,$giver) 1 end]
        incr moves -1
      } else {
        set slices($thickest,$taker) [linsert $slices($thickest,$taker) 0 [lindex $slices($thickest,$giver) end]]
        set slices($thickest,$giver) [lrange $slices($thickest,$giver) 0 end-1]
        incr moves
      }
    }
  }

  # Order: eastwards through the even slices, back westwards through the odd ones
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set order {}
    set here {}
    foreach key $column_keys {
      set order [concat $order [occ::slice_path $slices($key,[expr { 2 * $chain }]) here 1]]
    }
    foreach key [lreverse $column_keys] {
      set order [concat $order [occ::slice_path $slices($key,[expr { 2 * $chain + 1 }]) here -1]]
    }
    lappend chains $order
  }
  return $chains
}

# One slice of a column in shift order: along x in the chain's direction, or
# along y from the end nearer the previous cell where the slice is taller than wide
proc occ::slice_path { entries here_name direction } {
  upvar 1 $here_name here
  if { ![llength $entries] } {
    return {}
  }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $height > $width } {
    set ascending [lsort -real -increasing -index 2 $entries]
    if { [llength $here] && abs([lindex $here 1] - [lindex $ascending end 2]) < abs([lindex $here 1] - [lindex $ascending 0 2]) } {
      set ascending [lreverse $ascending]
    }
    set sorted $ascending
  } elseif { $direction > 0 } {
    set sorted [lsort -real -increasing -index 1 $entries]
  } else {
    set sorted [lsort -real -decreasing -index 1 $entries]
  }
  set here [lrange [lindex $sorted end] 1 2]
  return [lmap entry $sorted { lindex $entry 0 }]
}

# The net that feeds a chain from its scan-in port, past the port's buffer
proc occ::entry_net { port_name } {
  set net [[[occ::block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Connect an existing chain again in a new order, keeping its ports and lockup latch
proc occ::restitch_chain { name in_port cells } {
  set previous_net [occ::entry_net $in_port]
  foreach cell $cells {
    set scd [$cell findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    set previous_net [[$cell findITerm Q] getNet]
  }
  set latch [[occ::block] findInst "${name}_lockup"]
  foreach { pin net } [list D $previous_net GATE_N [[[lindex $cells end] findITerm CLK] getNet]] {
    [$latch findITerm $pin] disconnect
    [$latch findITerm $pin] connect $net
  }
}

# The port a register's clock comes from, through buffers, inverters and clock gates
proc occ::clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 50 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Distance from a point to a segment, and the point's position along it (0 to 1)
proc occ::along { point from to } {
  lassign $point px py
  lassign $from ax ay
  lassign $to bx by
  set dx [expr { $bx - $ax }]
  set dy [expr { $by - $ay }]
  set length2 [expr { $dx * $dx + $dy * $dy }]
  set t [expr { $length2 > 0 ? (($px - $ax) * $dx + ($py - $ay) * $dy) / $length2 : 0.0 }]
  set t [expr { min(1.0, max(0.0, $t)) }]
  set cx [expr { $ax + $t * $dx }]
  set cy [expr { $ay + $t * $dy }]
  return [list [expr { abs($px - $cx) + abs($py - $cy) }] $t]
}

proc occ::iterm_position { iterm } {
  set box [$iterm getBBox]
  return [list [occ::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [occ::um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# A lockup latch between two places of a chain: from_net into D, clocked while
# from_cell's clock is low, driving to_net
proc occ::lockup { name from_net from_cell to_net } {
  set block [occ::block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect [[$from_cell findITerm CLK] getNet]
  [$latch findITerm Q] connect $to_net
  lassign [occ::center $from_cell] x y
  foreach inst [list $latch $tie] {
    $inst setLocation [occ::dbu $x] [occ::dbu $y]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Drive an output port from a net, dropping the tie cell that held it
proc occ::drive_port { port_name net } {
  set bterm [[occ::block] findBTerm $port_name]
  set old [$bterm getNet]

  # Past the port's own buffer, where the flow has added one
  if { $old ne "NULL" } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] } {
        set input [$inst findITerm A]
        occ::free_iterm $input
        $input connect $net
        return
      }
    }
  }
  $bterm disconnect
  if { $old ne "NULL" } {
    occ::drop_ties $old
  }
  $bterm connect $net
}

# Take an instance pin off its net, dropping a tie cell left with no load
proc occ::free_iterm { iterm } {
  set old [$iterm getNet]
  $iterm disconnect
  if { $old ne "NULL" } {
    occ::drop_ties $old
  }
}

proc occ::drop_ties { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Shift a run of scan cells in order from a net, with a lockup latch wherever the
# clock changes between neighbours; returns the net after the last cell
proc occ::shift_through { name cells entry_net } {
  set block [occ::block]
  set previous_net $entry_net
  set previous_cell ""
  set latches 0
  foreach cell $cells {
    if { $previous_cell ne "" && [occ::clock_root $previous_cell] ne [occ::clock_root $cell] } {
      set crossing_net [odb::dbNet_create $block "${name}_lockup${latches}_q"]
      occ::lockup ${name}_lockup$latches $previous_net $previous_cell $crossing_net
      set previous_net $crossing_net
      incr latches
    }
    set scd [$cell findITerm SCD]
    $scd disconnect
    $scd connect $previous_net
    set previous_net [[$cell findITerm Q] getNet]
    if { $previous_net eq "NULL" } {
      set previous_net [odb::dbNet_create $block "[$cell getName]_scan_q"]
      [$cell findITerm Q] connect $previous_net
    }
    set previous_cell $cell
  }
  return $previous_net
}

# Hang each macro's clock pins on an early branch: a buffer of their own, fed
# from the top of their tree (the clock gate's output, or the clock port)
proc occ::early_macro_clocks { master_pattern pins } {
  set block [occ::block]
  set db [ord::get_db]
  set moved 0
  foreach macro [occ::instances_of $master_pattern] {
    set by_net [dict create]
    foreach pin $pins {
      set iterm [$macro findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict lappend by_net [[$iterm getNet] getName] $iterm
      }
    }
    set branch 0
    dict for { net_name iterms } $by_net {
      set root [$block findNet $net_name]
      for { set depth 0 } { $depth < 20 } { incr depth } {
        set driver ""
        foreach iterm [$root getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
          }
        }
        if { $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
          break
        }
        set root [[$driver findITerm A] getNet]
      }
      if { $root eq [$block findNet $net_name] } {
        continue
      }
      set name "[$macro getName]_clock$branch"
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [string map {. _ / _} $name]]
      set early_net [odb::dbNet_create $block "[string map {. _ / _} $name]_net"]
      $early_net setSigType CLOCK
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $early_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $early_net
      }
      lassign [occ::iterm_position [lindex $iterms 0]] x y
      $buffer setLocation [occ::dbu $x] [occ::dbu $y]
      $buffer setPlacementStatus PLACED
      incr branch
      incr moved [llength $iterms]
    }
  }
  puts "early_macro_clocks: $moved macro clock pins moved to early branches"
}

# Shorten hops over the limit: take a cell of another chain that lies between
# the two ends of the hop, where its own chain can do without it; else reverse
# a stretch of the chain; else move an end of the hop next to cells near it.
# Chain lengths change by one cell a move, far inside the 2% they may differ.
proc occ::mend_hops { chains limit { rounds 400 } } {
  set places [dict create]
  foreach cells $chains {
    foreach cell $cells {
      dict set places $cell [occ::center $cell]
    }
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    # Longest hop over the limit. The scan pins follow the end cells along the
    # west edge, so the first and last hops are the end cells' distance from it.
    set worst 0.0
    set at ""
    set chain 0
    foreach cells $chains {
      set last [llength $cells]
      set hops [list 0 [lindex [dict get $places [lindex $cells 0]] 0] \
        $last [lindex [dict get $places [lindex $cells end]] 0]]
      for { set k 1 } { $k < $last } { incr k } {
        lappend hops $k [occ::distance [dict get $places [lindex $cells [expr { $k - 1 }]]] \
          [dict get $places [lindex $cells $k]]]
      }
      foreach { k hop } $hops {
        if { $hop > $limit && $hop > $worst } {
          set worst $hop
          set at [list $chain $k]
        }
      }
      incr chain
    }
    if { $at eq "" } {
      break
    }
    lassign $at chain k
    set cells [lindex $chains $chain]
    set ends [expr { $k == 0 || $k == [llength $cells] }]
    if { $k == 0 } {
      set b [dict get $places [lindex $cells 0]]
      set a [list 0.0 [lindex $b 1]]
    } elseif { $k == [llength $cells] } {
      set a [dict get $places [lindex $cells end]]
      set b [list 0.0 [lindex $a 1]]
    } else {
      set a [dict get $places [lindex $cells [expr { $k - 1 }]]]
      set b [dict get $places [lindex $cells $k]]
    }

    # The best cell to put between them; at a chain's end it also becomes the end
    set best ""
    set best_hop $worst
    set other 0
    foreach others $chains {
      if { $other != $chain } {
        for { set m 1 } { $m < [llength $others] - 1 } { incr m } {
          set c [dict get $places [lindex $others $m]]
          if { $k == 0 } {
            set hop [expr { max([lindex $c 0], [occ::distance $c $b]) }]
          } elseif { $ends } {
            set hop [expr { max([occ::distance $a $c], [lindex $c 0]) }]
          } else {
            set hop [expr { max([occ::distance $a $c], [occ::distance $c $b]) }]
          }
          if { $hop < $best_hop &&
               [occ::distance [dict get $places [lindex $others [expr { $m - 1 }]]] \
                 [dict get $places [lindex $others [expr { $m + 1 }]]]] <= $limit } {
            set best [list $other $m]
            set best_hop $hop
          }
        }
      }
      incr other
    }
    if { $best eq "" && !$ends } {
      set chains [occ::reverse_stretch $chains $places $chain $k $limit]
      if { [llength $chains] == 1 } {
        set chains [occ::move_lone_cell [lindex $chains 0] $places $chain $k $limit]
      }
      if { [llength $chains] != 1 } {
        continue
      }
      set chains [lindex $chains 0]
    }
    if { $best eq "" } {
      puts [format "mend_hops: a hop of %.1f um in chain %d, (%.0f %.0f) to (%.0f %.0f), can't be mended" \
        $worst $chain {*}$a {*}$b]
      return $chains
    }
    lassign $best other m
    set others [lindex $chains $other]
    set moved [lindex $others $m]
    lset chains $other [lreplace $others $m $m]
    lset chains $chain [linsert $cells $k $moved]
  }
  return $chains
}

# Move cell k-1 or k of a chain, whichever its own chain does without, to the
# place between two cells within the limit of it; on failure the chains are
# returned wrapped in a list of one
proc occ::move_lone_cell { chains places chain k limit } {
  set cells [lindex $chains $chain]
  foreach index [list [expr { $k - 1 }] $k] {
    if { $index == 0 || $index == [llength $cells] - 1 } {
      continue
    }
    set lone [lindex $cells $index]
    set here [dict get $places $lone]
    set before [dict get $places [lindex $cells [expr { $index - 1 }]]]
    set after [dict get $places [lindex $cells [expr { $index + 1 }]]]
    if { [occ::distance $before $after] > $limit } {
      continue
    }
    set target ""
    set target_hop $limit
    set other 0
    foreach others $chains {
      for { set m 1 } { $m < [llength $others] } { incr m } {
        if { $other == $chain && ($m == $index || $m == $index + 1) } {
          continue
        }
        set p [dict get $places [lindex $others [expr { $m - 1 }]]]
        set q [dict get $places [lindex $others $m]]
        set hop [expr { max([occ::distance $p $here], [occ::distance $here $q]) }]
        if { $hop <= $target_hop } {
          set target [list $other $m]
          set target_hop $hop
        }
      }
      incr other
    }
    if { $target eq "" } {
      continue
    }
    lset chains $chain [lreplace $cells $index $index]
    lassign $target other m
    if { $other == $chain && $m > $index } {
      incr m -1
    }
    lset chains $other [linsert [lindex $chains $other] $m $lone]
    return $chains
  }
  return [list $chains]
}

# Reverse the stretch from cell k to some cell j of the same chain, so that k-1
# is followed by j and k by j+1, both within the limit; on failure the chains
# are returned wrapped in a list of one
proc occ::reverse_stretch { chains places chain k limit } {
  set cells [lindex $chains $chain]
  set a [dict get $places [lindex $cells [expr { $k - 1 }]]]
  set b [dict get $places [lindex $cells $k]]
  set best ""
  set best_hop $limit
  for { set j [expr { $k + 1 }] } { $j < [llength $cells] - 1 } { incr j } {
    set hop [expr { max([occ::distance $a [dict get $places [lindex $cells $j]]],
      [occ::distance $b [dict get $places [lindex $cells [expr { $j + 1 }]]]]) }]
    if { $hop <= $best_hop } {
      set best [list forward $j]
      set best_hop $hop
    }
  }
  for { set j [expr { $k - 2 }] } { $j > 0 } { incr j -1 } {
    set hop [expr { max([occ::distance [dict get $places [lindex $cells [expr { $j - 1 }]]] \
      [dict get $places [lindex $cells [expr { $k - 1 }]]]], \
      [occ::distance [dict get $places [lindex $cells $j]] $b]) }]
    if { $hop <= $best_hop } {
      set best [list backward $j]
      set best_hop $hop
    }
  }
  if { $best eq "" } {
    return [list $chains]
  }
  lassign $best direction j
  if { $direction eq "forward" } {
    set stretch [lreverse [lrange $cells $k $j]]
    lset chains $chain [concat [lrange $cells 0 [expr { $k - 1 }]] $stretch [lrange $cells [expr { $j + 1 }] end]]
  } else {
    set stretch [lreverse [lrange $cells $j [expr { $k - 1 }]]]
    lset chains $chain [concat [lrange $cells 0 [expr { $j - 1 }]] $stretch [lrange $cells $k end]]
  }
  return $chains
}

# Buffers and inverters that drive nothing, removed until none is left. The
# tree builder's branches to macro clock pins that moved to early branches
# are left so, and still load the clock gate above them.
proc occ::remove_unloaded_buffers { } {
  set block [occ::block]
  set removed 0
  while { 1 } {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        set output [$inst findITerm X]
      } elseif { [string match sg13g2_inv_* $master] } {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      set net [$output getNet]
      if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
        lappend found [list $inst $net]
      }
    }
    if { ![llength $found] } {
      break
    }
    foreach entry $found {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "remove_unloaded_buffers: $removed removed"
}

# Move the loads of a clock gate's output whose instance names match
# load_regexp behind a buffer of their own, placed beside the gate
proc occ::buffer_gate_loads { gate_name load_regexp master name } {
  set block [occ::block]
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set moved 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp -- $load_regexp [[$iterm getInst] getName]] } {
      $iterm disconnect
      $iterm connect $branch
      incr moved
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "buffer_gate_loads: $moved loads of $gate_name moved behind $name"
}

# Registers on port paths, as clock pins: endpoints of paths from the inputs
# other than clocks, and startpoints of paths to the outputs
proc occ::port_registers { } {
  set pins [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from [all_inputs -no_clocks]] {
    if { ![$end is_path_delay] && ([$end is_check] || [$end is_latch_check]) } {
      dict set pins [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if { [$end is_output_delay] } {
      lappend outputs [$end pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set pins [get_full_name $pin] 1
  }
  return [dict keys $pins]
}

# Offsets in ns of the port registers' clock arrivals from the mean arrival
# of all registers of the clock, at one corner
proc occ::port_clock_offsets { clock corner port_pins } {
  estimate_parasitics -placement
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set total 0.0
  dict for { pin corners } $arrivals {
    set total [expr { $total + [dict get $corners $corner] }]
  }
  set mean [expr { $total / [dict size $arrivals] }]
  set offsets [dict create]
  foreach name $port_pins {
    set pin [get_pins $name]
    if { [dict exists $arrivals $pin] } {
      dict set offsets $name [expr { ([dict get $arrivals $pin $corner] - $mean) * 1e9 }]
    }
  }
  return $offsets
}

proc occ::offset_range { offsets } {
  set values [lsort -real [dict values $offsets]]
  return [list [lindex $values 0] [lindex $values end]]
}

# Balance the port registers' clock arrivals around the mean. While the late
# ones are further off than the early ones, the register tree below the gate
# that clocks most registers gets a buffer at its root, which moves the mean;
# then each leaf net with early port registers gets buffers for those alone.
proc occ::balance_port_clocks { clock corner gate_name root_regexp band master } {
  set port_pins [occ::port_registers]
  set offsets [occ::port_clock_offsets $clock $corner $port_pins]
  lassign [occ::offset_range $offsets] early late
  puts [format "balance_port_clocks: %d port registers from %.3f to %.3f ns" [dict size $offsets] $early $late]

  set gate_net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  for { set round 0 } { $round < 6 && $late + $early > 0.1 } { incr round } {
    set roots {}
    foreach pin [get_pins -of_objects $gate_net -filter "direction == input"] {
      if { [regexp -- $root_regexp [get_full_name $pin]] } {
        lappend roots $pin
      }
    }
    insert_buffer -buffer_cell $master -net $gate_net -load_pins $roots \
      -buffer_name port_balance_root$round -net_name port_balance_root$round
    set trial [occ::port_clock_offsets $clock $corner $port_pins]
    lassign [occ::offset_range $trial] trial_early trial_late
    if { max(-$trial_early, $trial_late) >= max(-$early, $late) } {
      occ::take_out_buffer port_balance_root$round
      break
    }
    set offsets $trial
    set early $trial_early
    set late $trial_late
    puts [format "balance_port_clocks: root buffer %d, port registers from %.3f to %.3f ns" $round $early $late]
  }

  for { set round 0 } { $round < 4 } { incr round } {
    set by_net [dict create]
    dict for { name offset } $offsets {
      if { $offset < -$band } {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
      }
    }
    if { ![dict size $by_net] } {
      break
    }
    set count 0
    dict for { net pins } $by_net {
      insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name port_balance_leaf${round}_$count -net_name port_balance_leaf${round}_$count
      incr count
    }
    set offsets [occ::port_clock_offsets $clock $corner $port_pins]
    lassign [occ::offset_range $offsets] early late
    puts [format "balance_port_clocks: %d leaf buffers, port registers from %.3f to %.3f ns" $count $early $late]
  }
}

# Undo one inserted buffer: its loads go back to its input net
proc occ::take_out_buffer { name } {
  set buffer [[occ::block] findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Place the registers that a macro's output pins drive right at those pins,
# beyond the macro's halo on the side the pins face
proc occ::registers_to_pins { macro_pattern pin_regexp halo } {
  set block [occ::block]
  set moved 0
  foreach macro [occ::instances_of $macro_pattern] {
    set box [$macro getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach iterm [$macro getITerms] {
      if { ![regexp -- $pin_regexp [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      lassign [occ::iterm_position $iterm] x y
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if { $inst eq $macro || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
          continue
        }
        set height [occ::um [[$inst getMaster] getHeight]]
        set width [occ::um [[$inst getMaster] getWidth]]
        if { [occ::dbu $y] < $middle } {
          set target_y [expr { [occ::um [$box yMin]] - $halo - $height }]
        } else {
          set target_y [expr { [occ::um [$box yMax]] + $halo }]
        }
        $inst setLocation [occ::dbu [expr { $x - $width / 2 }]] [occ::dbu $target_y]
        incr moved
      }
    }
  }
  puts "registers_to_pins: $moved registers placed at their pins"
}

# Parasitics as sign-off extracts them: its cut resistances, and the nominal
# extraction's capacitance scaled for each corner ({corner scale ...}).
# Extraction drops the router's patches from the wires, which detailed routing
# then refuses (DRT-1010), so it runs on a copy in a session of its own.
proc occ::read_signoff_parasitics { stem scales } {
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db $stem.odb"
  foreach { layer ohms } { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $stem.spef"
  close $script
  set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  exec $openroad -no_init -no_splash -exit $stem.tcl > $stem.log 2>@1
  file delete $stem.odb

  set file [open $stem.spef]
  set text [read $file]
  close $file
  set head [string range $text 0 4095]
  foreach { corner scale } $scales {
    regsub {\*C_UNIT 1 PF} $head "*C_UNIT $scale PF" scaled
    set file [open $stem.$corner.spef w]
    puts -nonewline $file $scaled
    puts -nonewline $file [string range $text 4096 end]
    close $file
    read_spef -corner $corner $stem.$corner.spef
  }
}

# Each net's pins, and each instance's master and place, to find after an
# edit the nets whose wires no longer fit
proc occ::layout_state { } {
  set state [dict create]
  foreach net [[occ::block] getNets] {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set state net [$net getName] [lsort $pins]
  }
  foreach inst [[occ::block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Instances that an edit added or changed, by name
proc occ::changed_instances { before } {
  set changed {}
  foreach inst [[occ::block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { ![dict exists $before inst $name] || [dict get $before inst $name] ne $now } {
      lappend changed $name
    }
  }
  return $changed
}

# Remove the wires of nets whose pins changed, or whose instances moved
proc occ::unroute_changed { before } {
  set moved [dict create]
  foreach name [occ::changed_instances $before] {
    dict set moved $name 1
  }
  set count 0
  foreach net [[occ::block] getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set stale [expr { ![dict exists $before net [$net getName]] || [dict get $before net [$net getName]] ne $pins }]
    foreach pin $pins {
      if { [dict exists $moved [lindex $pin 0]] } {
        set stale 1
      }
    }
    if { $stale } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "unroute_changed: wires of $count nets removed"
}

# Legalize only what an edit added or changed: every other cell is locked meanwhile
proc occ::place_changed { before } {
  set changed [dict create]
  foreach name [occ::changed_instances $before] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [[occ::block] getInsts] {
    if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "place_changed: [dict size $changed] cells legalized"
}

# Registers, latches, clock gates and ties end a cone; everything else is logic
proc occ::is_logic { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  return [expr { ![regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie)} [$master getName]] }]
}

# The logic that serves only the given registers: every cell whose outputs all
# end at those registers or at cells already taken, traced backwards from their inputs
proc occ::exclusive_cone { registers } {
  set taken [dict create]
  foreach register $registers {
    dict set taken [$register getName] 1
  }
  set work $registers
  set cone {}
  while { [llength $work] } {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] } {
        continue
      }
      foreach source [$net getITerms] {
        if { ![$source isOutputSignal] } {
          continue
        }
        set driver [$source getInst]
        if { [dict exists $taken [$driver getName]] || ![occ::is_logic $driver] } {
          continue
        }
        set only_ours 1
        foreach output [$driver getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
            continue
          }
          if { [llength [[$output getNet] getBTerms]] } {
            set only_ours 0
          }
          foreach load [[$output getNet] getITerms] {
            if { [$load isInputSignal] && ![dict exists $taken [[$load getInst] getName]] } {
              set only_ours 0
            }
          }
        }
        if { $only_ours } {
          dict set taken [$driver getName] 1
          lappend cone $driver
          lappend work $driver
        }
      }
    }
  }
  return $cone
}

# Keep instances inside a box (microns) during placement
proc occ::fence { name box insts } {
  set block [occ::block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [occ::dbu $x0] [occ::dbu $y0] [occ::dbu $x1] [occ::dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-12s (%7.1f %7.1f) to (%7.1f %7.1f): %d cells" $name {*}$box [llength $insts]]
}

# Registers loading a net that an instance pin drives, and registers driving
# a net that an instance pin loads
proc occ::registers_on { iterm } {
  set found {}
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { $inst ne [$iterm getInst] && ![occ::is_logic $inst] && ![[$inst getMaster] isBlock] &&
         [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# One tie cell for up to eight nearby loads in place of one for each. Loads
# are taken in 40 um columns, south to north, and a group closes at eight
# loads or 40 um from its first load; the kept tie moves to the group's middle.
proc occ::share_ties { master } {
  set block [occ::block]
  set loads {}
  foreach tie [occ::instances_of $master] {
    set output ""
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || [llength [$output getBTerms]] } {
      continue
    }
    set inputs {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      continue
    }
    lassign [occ::iterm_position [lindex $inputs 0]] x y
    lappend loads [list [expr { int($x / 40.0) }] $y $x $tie [lindex $inputs 0]]
  }
  set before [llength $loads]
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 [lsort -real -index 1 $loads]] {
    if { [llength $group] } {
      set first [lindex $group 0]
      if { [llength $group] == 8 || [lindex $load 0] != [lindex $first 0] ||
           abs([lindex $load 1] - [lindex $first 1]) > 40.0 } {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if { [llength $group] } {
    lappend groups $group
  }
  foreach group $groups {
    set kept [lindex $group 0 3]
    set net [[lindex $group 0 4] getNet]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load column y x tie iterm
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      if { $tie eq $kept } {
        continue
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    set count [llength $group]
    $kept setLocation [occ::dbu [expr { $sum_x / $count }]] [occ::dbu [expr { $sum_y / $count }]]
  }
  puts "share_ties: $master, $before loads on [llength $groups] ties"
}

# Place instances evenly along a line (microns), in the order of their
# present positions along it, for detailed placement to legalize
proc occ::spread_line { insts from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set order [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [occ::along [occ::center $inst] $from $to] 1] }]]
  set count [llength $order]
  set k 0
  foreach entry $order {
    set t [expr { ($k + 0.5) / $count }]
    [lindex $entry 0] setLocation [occ::dbu [expr { $x0 + $t * ($x1 - $x0) }]] [occ::dbu [expr { $y0 + $t * ($y1 - $y0) }]]
    incr k
  }
}
