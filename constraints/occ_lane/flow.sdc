# occ_lane, flow constraints: the functional clock with test_mode and scan_en free, so that shift paths get hold repair
set core_period 8.695
set case_values {}
source constraints/occ_lane/occ_lane.tcl
