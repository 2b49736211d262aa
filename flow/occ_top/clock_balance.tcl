# Core clock taps and lane pins balanced after the tree
#
# Each tap's registers and each lane's own registers should see the clock at
# the same time. A lane's registers come the lane's insertion delay (its
# Liberty view's max_clock_tree_path) after its pin. Delay cells go in front
# of every tap and lane pin that is early, one at a time, until each is within
# the band of the latest.
source $::env(OCC_FLOW)/lib.tcl

# After the tree the placement's estimate serves; after routing (route_eco.tcl)
# the extracted parasitics are already read
if { ![info exists ::balance_stage] || $::balance_stage ne "route" } {
  set ::clock_tree_built 1
  read_sdc $::env(OCC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # The tree builder gave tck leaves whose registers lie along the east column
  # up to 1.5 mm apart (210 ps of slew at typical), so long clock wires get
  # repeaters before the balance is taken
  repair_clock_nets -max_wire_length 400
  estimate_parasitics -placement
  set ::balance_round ""
  set ::balance_refresh "estimate_parasitics -placement"
}

set lane_views [file dirname [lindex [regexp -inline {\S*occ_lane_slow\.lib} $::env(ADDITIONAL_SLOW_LIBS)] 0]]
set view [open $lane_views/occ_lane_slow.lib]
set text [read $view]
close $view
if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> ::lane_insertion] } {
  utl::error FLW 20 "no max_clock_tree_path in $lane_views/occ_lane_slow.lib"
}
puts "clock_balance: lane insertion delay $::lane_insertion ns"

# Mean arrival of a tap's registers, or of a lane's, at the slow corner
proc occ::sink_arrival { point } {
  if { $point eq "host_clk" } {
    return [occ::mean_register_arrival host_clk]
  }
  if { [string match u_lane* $point] } {
    return [expr { [get_property [get_pins $point/core_clk] arrival_max_rise] + $::lane_insertion }]
  }
  set total 0.0
  set count 0
  set work [list [get_nets clock_tap_${point}_net]]
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
        lappend work [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
      } else {
        set arrival [get_property $pin arrival_max_rise]
        if { $arrival ne "" } {
          set total [expr { $total + $arrival }]
          incr count
        }
      }
    }
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

proc occ::balance_input { point } {
  if { $point eq "host_clk" } {
    return $::host_root_pins
  }
  if { [string match u_lane* $point] } {
    return [get_pins $point/core_clk]
  }
  return [get_pins clock_tap_$point/A]
}

# Delay cells in front of a point until its arrival is within the band of a target
proc occ::delay_point { point target band limit } {
  set arrival [occ::sink_arrival $point]
  set before $arrival
  set count 0
  while { $arrival < $target - $band && $count < $limit } {
    set inputs [occ::balance_input $point]
    set net [get_nets -of_objects [lindex $inputs 0]]
    set gap [expr { $target - $arrival }]
    set master [expr { $gap > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8" }]
    set name clock_balance_${point}_$::balance_round$count
    insert_buffer -buffer_cell $master -net $net -load_pins $inputs -buffer_name $name -net_name ${name}_net
    eval $::balance_refresh
    set arrival [occ::sink_arrival $point]
    incr count
  }
  puts [format "clock_balance: %-11s %.3f to %.3f ns, %d cells" $point $before $arrival $count]
  return $count
}

# Core clock taps and lanes to within the band of the latest
proc occ::balance_core_clock { } {
  set points {}
  foreach net [get_nets -quiet clock_tap_*_net] {
    regexp {^clock_tap_(.*)_net$} [get_full_name $net] -> region
    lappend points $region
  }
  lappend points u_lane0 u_lane1 u_lane2 u_lane3

  set arrivals {}
  foreach point $points {
    lappend arrivals [occ::sink_arrival $point]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_balance: latest %.3f ns" $latest]
  set added 0
  foreach point $points {
    incr added [occ::delay_point $point $latest 0.08 16]
  }
  puts "clock_balance: $added delay cells on core_clk"
}

# host_clk and core_clk are pulsed together in the scan modes, so the
# register port's tree is delayed to the core registers' mean arrival, the
# same point its crossings into core_clk are timed against there
proc occ::mean_register_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : 0.0 }]
}

proc occ::balance_host_clock { } {
  set port_net [get_nets host_clk]
  set ::host_root_pins [get_pins -of_objects $port_net -filter "direction == input"]
  set target [occ::mean_register_arrival core_clk]
  puts [format "clock_balance: core_clk registers at %.3f ns" $target]
  occ::delay_point host_clk $target 0.08 16
}

occ::balance_core_clock
occ::balance_host_clock
