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

# South edge: scan pins under the west column and the lowest lane's west end, TAP and test controls east of them
set scan_pins {}
for { set chain 0 } { $chain < 32 } { incr chain } {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
occ::spread_pins $scan_pins south 20.0 [expr { $west_column + 300.0 }]
occ::spread_pins {scan_en test_mode trst_n tck tms tdi tdo} south [expr { $west_column + 320.0 }] [expr { $west_column + 400.0 }]
