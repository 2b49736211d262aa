# occ_lane, scan capture at 25 MHz
set core_period 40.0
set case_values {test_mode 1 scan_en 0}
source constraints/occ_lane/occ_lane.tcl
