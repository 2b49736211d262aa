# occ_top, timing views for the chip: functional mode, no port drivers
set core_period 8.695
set scan_timing 0
set scan_budget 2.0
set case_values {test_mode 0 scan_en 0}
set port_drivers 0
source constraints/occ_top/occ_top.tcl
