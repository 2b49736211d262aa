# Floorplan and scan targets, held to a placed database and the flow's settings.
# Run in the level's flow environment: make check-floorplan
source $::env(OCC_ROOT)/flow/lib.tcl

set misses 0
proc miss { message } {
  incr ::misses
  puts "MISS: $message"
}
proc pass { message } {
  puts "ok:   $message"
}
proc expect { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    miss $message
  }
}
proc setting { name } {
  if { ![info exists ::env($name)] } {
    miss "the flow does not set $name"
    return ""
  }
  return $::env($name)
}
proc finish { } {
  if { $::misses } {
    puts "check_floorplan: $::env(DESIGN_NAME) FAILED with $::misses misses"
    exit 1
  }
  puts "check_floorplan: $::env(DESIGN_NAME) passed"
  exit 0
}

set design $::env(DESIGN_NAME)
set target [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]

# Targets; CHECK_* overrides one for the deliberate failing run
proc target { name default } {
  return [expr { [info exists ::env(CHECK_$name)] ? $::env(CHECK_$name) : $default }]
}
set halo_um [target HALO 10]
set scan_hop_um [target HOP 200.0]
set chain_spread_pct [target CHAIN_SPREAD 2.0]
# Scan flops in each of the lane's eight chains, by chain (test description of
# run lane-5); a single number serves for every chain
set lane_chain_length [target LANE_CHAIN {710 709 709 710 708 709 709 709}]

# Flow settings
set halo [setting MACRO_PLACE_HALO]
expect { [lindex $halo 0] == $halo_um && [lindex $halo 1] == $halo_um } \
  "macro halo $halo um, planned $halo_um um"
expect { [setting MIN_ROUTING_LAYER] eq "Metal2" } "lowest signal layer [setting MIN_ROUTING_LAYER]"
expect { [setting GPL_TIMING_DRIVEN] == 0 } "timing-driven placement off with scan"
expect { [setting CTS_CLUSTER_SIZE] <= 8 } "clock tree clusters of [setting CTS_CLUSTER_SIZE], fanout limit 8"
expect { [string first decap [setting FILL_CELLS]] < 0 } "no decap among the fill cells"

if { ![file exists $target] } {
  miss "no placed database $target"
  finish
}
read_db $target
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Cells as placed: no fill, tap or decap
set cell_area 0.0
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { [string match *decap* [$master getName]] || [string match *fill* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set cell_area [expr { $cell_area + [occ::um [$master getWidth]] * [occ::um [$master getHeight]] }]
  incr cell_count
}
expect { $unplaced == 0 } "$cell_count cells, $unplaced of them unplaced"

# Utilization over the rows, which the macros and their halos leave free
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [occ::um [$box dx]] * [occ::um [$box dy]] }]
}

# Keep-outs: no row and no cell inside a macro's halo
set halo_dbu [occ::dbu $halo_um]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr { [$box xMin] - $halo_dbu }]
  set yl [expr { [$box yMin] - $halo_dbu }]
  set xh [expr { [$box xMax] + $halo_dbu }]
  set yh [expr { [$box yMax] + $halo_dbu }]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMin] < $xh && [$r xMax] > $xl && [$r yMin] < $yh && [$r yMax] > $yl } {
      incr intruders
    }
  }
}
expect { $intruders == 0 } "no row inside a macro's $halo_um um keep-out ($intruders found)"

# Pins: each port on its edge
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if { [$box xMin] <= [$die xMin] } { return west }
    if { [$box xMax] >= [$die xMax] } { return east }
    if { [$box yMin] <= [$die yMin] } { return south }
    if { [$box yMax] >= [$die yMax] } { return north }
    return inside
  }
  return none
}
proc check_sides { sides } {
  set wrong {}
  set checked 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set wanted ""
    foreach { pattern edge } $sides {
      if { [string match $pattern $name] } {
        set wanted $edge
        break
      }
    }
    if { $wanted eq "" } {
      lappend wrong "$name (no side planned)"
      continue
    }
    incr checked
    set edge [pin_edge $bterm]
    if { $edge ne $wanted } {
      lappend wrong "$name on $edge, planned $wanted"
    }
  }
  expect { [llength $wrong] == 0 } "$checked pins on their planned edges[expr { [llength $wrong] ? ": [lrange $wrong 0 5]" : "" }]"
}

# Scan chains, traced from each scan-in port through the scan cells' SCD pins.
# A chain link may pass buffer trees, which are searched breadth first.
proc next_link { net } {
  set work [list $net]
  set seen [dict create]
  while { [llength $work] } {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $pin eq "SCD" } {
        return [list cell $inst [[$inst findITerm Q] getNet]]
      }
      if { $pin eq "D" && [string match sg13g2_dll* $master] } {
        return [list latch $inst [[$inst findITerm Q] getNet]]
      }
      if { $master eq "occ_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit] } {
        return [list lane [list $inst $bit] [[$inst findITerm scan_out\[$bit\]] getNet]]
      }
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend work [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName] NULL]
      }
    }
  }
  return [list none "" NULL]
}

proc trace_chain { in_port } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set cells {}
  set end ""
  while { $net ne "NULL" } {
    lassign [next_link $net] kind element next
    switch $kind {
      cell { lappend cells $element }
      latch {
        set end $element
        lappend cells $element
      }
      lane { lappend cells $element }
      port { return [list $cells $end $element] }
      none { return [list $cells $end ""] }
    }
    if { [llength $cells] > 100000 } {
      return [list $cells $end "loop"]
    }
    set net $next
  }
  return [list $cells $end ""]
}

proc check_chains { in_pattern chain_count } {
  set lengths {}
  set longest 0.0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $in_pattern [$bterm getName]] } {
      continue
    }
    set in_port [$bterm getName]
    lassign [trace_chain $in_port] cells latch out_port
    set out_wanted [string map {scan_in scan_out} $in_port]
    expect { $out_port eq $out_wanted } "chain $in_port ends at [expr { $out_port eq "" ? "nothing" : $out_port }]"
    if { $::lockups_at eq "end" } {
      expect { $latch ne "" } "chain $in_port ends in a lockup latch"
    } else {
      set before ""
      foreach cell $cells {
        if { [llength $cell] == 2 && $before ne "" && ![string match sg13g2_dll* [[$before getMaster] getName]] } {
          miss "chain $in_port enters [[lindex $cell 0] getName] without a lockup latch"
        }
        set before [expr { [llength $cell] == 2 ? "" : $cell }]
      }
    }
    set previous [occ::port_position $in_port]
    foreach cell $cells {
      if { [llength $cell] == 2 } {
        lassign $cell lane bit
        set here [occ::iterm_position [$lane findITerm scan_in\[$bit\]]]
        set longest [expr { max($longest, [occ::distance $previous $here]) }]
        set previous [occ::iterm_position [$lane findITerm scan_out\[$bit\]]]
        continue
      }
      set here [occ::center $cell]
      set longest [expr { max($longest, [occ::distance $previous $here]) }]
      set previous $here
    }
    set longest [expr { max($longest, [occ::distance $previous [occ::port_position $out_wanted]]) }]
    # Length in shift cycles: a scan flop counts one and a lane its chain's
    # length; a lockup latch passes its data within the cycle and counts none
    set length 0
    foreach cell $cells {
      if { [llength $cell] == 2 } {
        set bit [lindex $cell 1]
        incr length [expr { [llength $::lane_chain_length] == 8 ? [lindex $::lane_chain_length $bit] : $::lane_chain_length }]
      } elseif { ![string match sg13g2_dll* [[$cell getMaster] getName]] } {
        incr length
      }
    }
    lappend lengths $length
  }
  expect { [llength $lengths] == $chain_count } "[llength $lengths] scan chains, planned $chain_count"
  if { [llength $lengths] } {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set tallest [tcl::mathfunc::max {*}$lengths]
    set spread [expr { 100.0 * ($tallest - $shortest) / max($tallest, 1) }]
    expect { $spread <= $::chain_spread_pct } [format "chain lengths %d to %d, %.2f%% apart (at most %.1f%%)" \
      $shortest $tallest $spread $::chain_spread_pct]
    expect { $longest <= $::scan_hop_um } [format "longest scan hop %.1f um (at most %.0f um)" $longest $::scan_hop_um]
  }
}

set die_width [occ::um [$die dx]]
set die_height [occ::um [$die dy]]

if { $design eq "occ_lane" } {
  set utilization_pct [target UTIL 52.0]
  set utilization_tolerance [target UTIL_TOLERANCE 3.0]
  set aspect [target ASPECT 2.5]
  set aspect_tolerance_pct [target ASPECT_TOLERANCE 5.0]

  expect { [setting MAX_ROUTING_LAYER] eq "Metal5" } "lane signals end at [setting MAX_ROUTING_LAYER], planned Metal5"

  set utilization [expr { 100.0 * $cell_area / $row_area }]
  if { [target FINAL 0] } {
    # The target is the utilization at global placement; the tree, repairs and
    # scan fill the rows further, so a final database is not held to it
    puts [format "not checked: utilization %.1f%% on the final database (the target of %.0f%% is at global placement)" \
      $utilization $utilization_pct]
  } else {
    expect { abs($utilization - $utilization_pct) <= $utilization_tolerance } [format \
      "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of rows), planned %.0f +/- %.0f" \
      $utilization $cell_area $row_area $utilization_pct $utilization_tolerance]
  }
  set ratio [expr { $die_width / $die_height }]
  expect { abs($ratio / $aspect - 1.0) * 100.0 <= $aspect_tolerance_pct } [format \
    "outline %.1f x %.1f um, aspect %.3f:1, planned %.1f:1 +/- %.0f%%" \
    $die_width $die_height $ratio $aspect $aspect_tolerance_pct]

  # Window SRAM strips
  set core_top [occ::um [$core yMax]]
  set core_bottom [occ::um [$core yMin]]
  set strips {
    0 R0 north west
    1 R0 north east
    2 MX south east
    3 MX south west
  }
  set found {}
  foreach { field orient side column } $strips {
    set candidates [occ::instances_of RM_IHPSG13_2P_512x32_* "u_buffer${field}\[./\]u_macro\$"]
    if { [llength $candidates] != 1 } {
      miss "SRAM u_buffer$field: [llength $candidates] instances"
      continue
    }
    set macro [lindex $candidates 0]
    set box [$macro getBBox]
    expect { [$macro getOrient] eq $orient } "u_buffer$field is [$macro getOrient], planned $orient"
    if { $side eq "north" } {
      expect { abs([occ::um [$box yMax]] - $core_top) < 1.0 } "u_buffer$field along the north edge"
    } else {
      expect { abs([occ::um [$box yMin]] - $core_bottom) < 1.0 } "u_buffer$field along the south edge"
    }
    dict set found $field [occ::um [$box xMin]]
  }
  if { [dict size $found] == 4 } {
    expect { abs([dict get $found 0] - 60.0) <= 10.0 && abs([dict get $found 3] - 60.0) <= 10.0 } \
      "strips start [dict get $found 0] um in from the west edge, planned about 60"
    expect { [dict get $found 0] < [dict get $found 1] && [dict get $found 3] < [dict get $found 2] } \
      "n-1 west of n, n+2 west of n+1"
  }

  check_sides {
    wr_* west scan_* west core_clk west core_rst_n west test_mode west
    err_* east bist_* east
  }
  set lockups_at end
  check_chains scan_in* 8
} else {
  set channel_um [target CHANNEL 25.0]
  expect { [setting MAX_ROUTING_LAYER] eq "TopMetal1" } "top signals end at [setting MAX_ROUTING_LAYER], planned TopMetal1"

  # Lanes north to south with one x origin and plain channels between them
  set lanes {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set candidates [occ::instances_of occ_lane "^u_lane$lane\$"]
    if { [llength $candidates] != 1 } {
      miss "lane u_lane$lane: [llength $candidates] instances"
      continue
    }
    lappend lanes [lindex $candidates 0]
  }
  if { [llength $lanes] == 4 } {
    set origins [lsort -unique [lmap lane $lanes { [$lane getBBox] xMin }]]
    expect { [llength $origins] == 1 } "lanes share one x origin ([lmap x $origins { occ::um $x }])"
    for { set lane 0 } { $lane < 3 } { incr lane } {
      set upper [[lindex $lanes $lane] getBBox]
      set lower [[lindex $lanes [expr { $lane + 1 }]] getBBox]
      set channel [occ::um [expr { [$upper yMin] - [$lower yMax] }]]
      expect { $channel >= 0 && $channel <= $channel_um } \
        [format "channel between u_lane%d and u_lane%d is %.1f um (at most %.0f)" $lane [expr { $lane + 1 }] $channel $channel_um]
    }
  }

  # Candidate list SRAMs in the north band, pins facing south
  foreach list {0 1} {
    set candidates [occ::instances_of RM_IHPSG13_1P_512x64_* "u_list$list\[./\]u_macro\$"]
    if { [llength $candidates] != 1 } {
      miss "list SRAM u_list$list: [llength $candidates] instances"
      continue
    }
    set macro [lindex $candidates 0]
    expect { [$macro getOrient] eq "R0" } "u_list$list is [$macro getOrient], planned R0 (pins south)"
    expect { [occ::um [[$macro getBBox] yMin]] > [occ::um [[[lindex $lanes 0] getBBox] yMax]] } \
      "u_list$list north of the lanes"
  }

  check_sides {
    load_* west core_clk west core_rst_n west
    cand_* north reg_* north host_clk north host_rst_n north
    label_* east
    tck south tms south tdi south tdo south trst_n south scan_* south test_mode south
  }
  set lockups_at lane
  check_chains scan_in* 32

  # West column: chains passing each 200 um slice against the scan cells there
  if { [llength $lanes] == 4 } {
    set column_east [occ::um [[[lindex $lanes 0] getBBox] xMin]]
    set slice_um 200.0
    array set passing {}
    array set cells_in {}
    foreach bterm [$block getBTerms] {
      if { ![string match scan_in* [$bterm getName]] } {
        continue
      }
      lassign [trace_chain [$bterm getName]] cells
      set ys {}
      foreach cell $cells {
        if { [llength $cell] == 2 } {
          continue
        }
        lassign [occ::center $cell] x y
        if { $x < $column_east } {
          lappend ys $y
          set cells_in([expr { int($y / $slice_um) }]) [expr { [info exists cells_in([expr { int($y / $slice_um) }])] ? $cells_in([expr { int($y / $slice_um) }]) + 1 : 1 }]
        }
      }
      if { [llength $ys] } {
        for { set slice [expr { int([tcl::mathfunc::min {*}$ys] / $slice_um) }] } \
            { $slice <= int([tcl::mathfunc::max {*}$ys] / $slice_um) } { incr slice } {
          incr passing($slice)
        }
      }
    }
    set short {}
    foreach slice [lsort -integer [array names passing]] {
      set have [expr { [info exists cells_in($slice)] ? $cells_in($slice) : 0 }]
      if { $have < $passing($slice) } {
        lappend short "y [expr { $slice * $slice_um }]: $passing($slice) chains, $have cells"
      }
    }
    expect { [llength $short] == 0 } "west column slices have a scan cell for every passing chain[expr { [llength $short] ? ": $short" : "" }]"
  }
}

puts [format "cells as placed: %d, cell area %.0f um2" $cell_count $cell_area]
finish
