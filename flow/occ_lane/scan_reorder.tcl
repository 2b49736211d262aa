# The final global placement starts afresh, so the chains are ordered again on
# its result, each within its own cells, and their pins follow them
source $::env(OCC_FLOW)/lib.tcl

# Read registers right at the SRAMs' read data pins, beyond the 10 um halo,
# so that each pin drives a short net (the pins may drive 64 fF). They move
# before the chains are ordered, so that the order sees them where they stay.
occ::registers_to_pins RM_IHPSG13_2P_* {^B_DOUT\[} 10.0

set chain_count 8
set column_width 75.0

set chains [occ::snake_chains [occ::scan_cells] $chain_count $column_width]

# Hops are kept 20 um inside the limit of 200, for detailed placement to move cells
set chains [occ::mend_hops $chains 180.0]

occ::free_slots
foreach bterm [[occ::block] getBTerms] {
  if { [regexp {^scan_(in|out)\[} [$bterm getName]] } {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
occ::claim_placed_pins

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set cells [lindex $chains $chain]
  occ::restitch_chain scan_chain$chain scan_in\[$chain\] $cells
  occ::place_edge_pin scan_in\[$chain\] west [lindex [occ::center [lindex $cells 0]] 1]
  occ::place_edge_pin scan_out\[$chain\] west [lindex [occ::center [lindex $cells end]] 1]
  set latch [[occ::block] findInst scan_chain${chain}_lockup]
  lassign [occ::center [lindex $cells end]] x y
  $latch setLocation [occ::dbu $x] [occ::dbu $y]
  puts [format "scan chain %d: %d cells, longest hop %.1f um" $chain [llength $cells] [occ::longest_hop $cells]]
}
