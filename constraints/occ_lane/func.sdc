# occ_lane, functional mode
set core_period 8.695
set case_values {test_mode 0 scan_en 0}
source constraints/occ_lane/occ_lane.tcl
