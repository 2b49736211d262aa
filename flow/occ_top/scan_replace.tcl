# Scan flops replace every flop but the TAP's before the power grid is built
source $::env(OCC_FLOW)/lib.tcl

occ::scan_replace scan_en {^u_tap[./]}
