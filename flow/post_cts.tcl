# After the tree: port budgets now count from the tree's mean arrival, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
