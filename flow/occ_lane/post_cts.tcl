# Window SRAMs are clocked from an early branch, about 0.5 ns ahead of the
# registers at the slow corner: it widens the read path and meets the SRAMs'
# input hold of about 1 ns with few buffers
source $::env(OCC_FLOW)/lib.tcl

occ::early_macro_clocks RM_IHPSG13_2P_* {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}

source $::env(OCC_FLOW)/post_cts.tcl
