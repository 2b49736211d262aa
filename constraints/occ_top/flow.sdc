# occ_top, flow constraints: the functional clocks with test_mode and scan_en free, so that shift paths get hold repair
set core_period 8.695
set scan_timing 0
set scan_budget 2.0
set case_values {}
source constraints/occ_top/occ_top.tcl
