# Top chains on the first global placement, so that the final one sees them
source $::env(OCC_FLOW)/occ_top/scan_chains.tcl

stitch_top_chains
