# Scan flops first (scan_replace crashes once the grid is built), then the placement fences
source $::env(OCC_FLOW)/occ_top/scan_replace.tcl
source $::env(OCC_FLOW)/occ_top/regions.tcl
