# Eight balanced chains, each from scan_in[i] on the west edge, east through
# the lane and back to scan_out[i], ordered by the first global placement
source $::env(OCC_FLOW)/lib.tcl

set chain_count 8
set column_width 75.0
occ::free_slots
occ::claim_placed_pins

set chains [occ::snake_chains [occ::scan_cells] $chain_count $column_width]

# Hops are kept 20 um inside the limit of 200, for detailed placement to move cells
set chains [occ::mend_hops $chains 180.0]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set cells [lindex $chains $chain]
  occ::stitch_chain scan_chain$chain scan_in\[$chain\] scan_out\[$chain\] $cells

  # Pins beside the chain's first and last cells
  occ::place_edge_pin scan_in\[$chain\] west [lindex [occ::center [lindex $cells 0]] 1]
  occ::place_edge_pin scan_out\[$chain\] west [lindex [occ::center [lindex $cells end]] 1]
  set entry [occ::distance [occ::port_position scan_in\[$chain\]] [occ::center [lindex $cells 0]]]
  puts [format "scan chain %d: %d cells, longest hop %.1f um, %.1f um from scan_in" $chain \
    [llength $cells] [occ::longest_hop $cells] $entry]
}
