# Top pins: loads and the core clock west, candidates and the register port
# north, labels east, TAP and scan south
source $::env(OCC_FLOW)/lib.tcl

occ::free_slots

set die [[occ::block] getDieArea]
set width [occ::um [$die dx]]
set height [occ::um [$die dy]]
set west_column $::env(WEST_COLUMN)
set south_band $::env(SOUTH_BAND)

# West edge: the load input stage sits at the south end, beside the lowest lane
set loads [concat load_valid load_ready [occ::bus_ports load_tag] [occ::bus_ports load_data]]
occ::spread_pins $loads west [expr { $south_band + 20.0 }] [expr { $south_band + 700.0 }]
occ::spread_pins {core_rst_n core_clk} west [expr { $south_band + 710.0 }] [expr { $south_band + 730.0 }]

# North edge above the list SRAMs: candidate stream west of the register port
set candidates [concat cand_valid cand_ready cand_first [occ::bus_ports cand_data]]
set registers [concat host_clk host_rst_n reg_req reg_we reg_ack [occ::bus_ports reg_addr] \
  [occ::bus_ports reg_wdata] [occ::bus_ports reg_rdata]]
set middle [expr { $west_column + $::env(LANE_WIDTH) / 2.0 }]
occ::spread_pins $candidates north [expr { $middle - 500.0 }] [expr { $middle - 20.0 }]
occ::spread_pins $registers north [expr { $middle + 20.0 }] [expr { $middle + 500.0 }]

# East edge at mid-height, beside the combiner
set labels [concat label_valid [occ::bus_ports label_data]]
occ::spread_pins $labels east [expr { $height / 2.0 - 40.0 }] [expr { $height / 2.0 + 40.0 }]

# South edge: the scan pins of chains that return down the west column lie
# under it, with the test controls beside them. Chains 0 to 13 return along
# the north band and down the east column, so their scan outputs lie under the
# east column, close together so that a cell near them reaches each within a
# hop, with the TAP beside them near the lanes' MBIST status. The north band
# and the east column hold too many scan cells for the eight chains through
# u_lane0 alone. The stitching (scan_order.py) may trade the places of scan
# ports of one kind, so that each chain ends within a hop of its own port.
set east_column [expr { $west_column + $::env(LANE_WIDTH) }]
set west_scan {}
set east_scan {}
for { set chain 0 } { $chain < 32 } { incr chain } {
  lappend west_scan scan_in\[$chain\]
  if { $chain < 14 } {
    lappend east_scan scan_out\[$chain\]
  } else {
    lappend west_scan scan_out\[$chain\]
  }
}
occ::spread_pins $west_scan south 12.0 [expr { $west_column - 12.0 }]
occ::spread_pins {scan_en test_mode} south [expr { $west_column + 4.0 }] [expr { $west_column + 12.0 }]
occ::spread_pins $east_scan south [expr { $east_column + 40.0 }] [expr { $east_column + 100.0 }]
occ::spread_pins {trst_n tck tms tdi tdo} south [expr { $east_column - 60.0 }] [expr { $east_column - 10.0 }]
