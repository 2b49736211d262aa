# occ_top, scan capture, core_clk and host_clk at 25 MHz in phase. scan_en
# stays free, so that its tree is timed against its budget at both corners.
set core_period 40.0
set scan_timing 1
set scan_budget 16.0
set case_values {test_mode 1}
source constraints/occ_top/occ_top.tcl
