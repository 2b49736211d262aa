# Scan flops replace every flop before the power grid is built
source $::env(OCC_FLOW)/lib.tcl

occ::scan_replace scan_en
