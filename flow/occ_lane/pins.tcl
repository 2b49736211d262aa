# Lane pins: write channels and test controls on the west edge, errors and BIST on the east edge.
# Scan pins are placed with the chains, once the cells have a location.
source $::env(OCC_FLOW)/lib.tcl

occ::free_slots

set height [occ::um [[[occ::block] getDieArea] dy]]
set middle [expr { $height / 2.0 }]

# West edge, north to south: fields n-1 and n feed the north strip, n+1 and n+2 the south strip
proc field_pins { field } {
  return [concat \
    [occ::bus_slice wr_valid 1 $field] \
    [occ::bus_slice wr_addr 9 $field] \
    [occ::bus_slice wr_data 30 $field]]
}
set controls [concat core_clk core_rst_n wr_start wr_read_half scan_en test_mode]
occ::spread_pins [lreverse [concat [field_pins 0] [field_pins 1]]] west [expr { $middle + 20.0 }] [expr { $height - 20.0 }]
occ::spread_pins [lreverse $controls] west [expr { $middle - 15.0 }] [expr { $middle + 15.0 }]
occ::spread_pins [lreverse [concat [field_pins 2] [field_pins 3]]] west 20.0 [expr { $middle - 20.0 }]

# East edge, around mid-height where the top's error registers sit
set errors [concat err_valid err_first [occ::bus_ports err_data]]
set bist [concat bist_en bist_start bist_done bist_fail [occ::bus_ports bist_fail_mem] [occ::bus_ports bist_fail_addr]]
occ::spread_pins [lreverse $errors] east [expr { $middle - 60.0 }] [expr { $middle + 160.0 }]
occ::spread_pins [lreverse $bist] east [expr { $middle - 160.0 }] [expr { $middle - 70.0 }]
