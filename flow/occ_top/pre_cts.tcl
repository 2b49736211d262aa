# Before the tree: the top's chains are taken apart and ordered again on the
# places that repair at placement left (scan_chains.tcl, last pass only), so
# that the buffers it legalized among the scan cells add no length to a hop;
# then the clock trunk
source $::env(OCC_FLOW)/occ_top/scan_chains.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^top_chain\d+_.*lockup} [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if { [regexp {^top_chain\d+_} [$net getName]] && ![llength [$net getBTerms]] } {
    odb::dbNet_destroy $net
  }
}
stitch_top_chains {3}
# buffers that repair had put on the old chain nets
occ::remove_unloaded_buffers
set pad [expr { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0 }]
set_placement_padding -global -left $pad -right $pad
detailed_placement

source $::env(OCC_FLOW)/occ_top/clock_trunk.tcl
