# occ_lane, scan capture at 25 MHz, with scan_en free so that its tree is timed
set core_period 40.0
set case_values {test_mode 1}
source constraints/occ_lane/occ_lane.tcl
