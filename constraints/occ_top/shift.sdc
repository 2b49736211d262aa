# occ_top, scan shift, core_clk and host_clk at 25 MHz in phase
set core_period 40.0
set scan_timing 1
set scan_budget 16.0
set case_values {test_mode 1 scan_en 1}
source constraints/occ_top/occ_top.tcl
