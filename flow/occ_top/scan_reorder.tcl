# The final global placement starts afresh, so the top's chains are taken
# apart and stitched again on its result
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

# Flops without a reset of their own hold it through a tie cell each
occ::share_ties sg13g2_tiehi
occ::share_ties sg13g2_tielo

stitch_top_chains
