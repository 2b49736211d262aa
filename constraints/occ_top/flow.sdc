# occ_top, flow constraints: the functional clocks with test_mode and scan_en free, so that shift paths get hold repair
set core_period 8.695
set scan_timing 0
set scan_budget 2.0
set case_values {}
# The scan modes pulse host_clk and core_clk together and drive the resets
# on core_clk, so the flow repairs hold across the register port and removal
# at the reset synchronizers as those modes time them
set scan_hold_timed 1
source constraints/occ_top/occ_top.tcl

# The tester drives scan_en 16 ns into a 40 ns scan cycle, and the capture
# mode times its tree against that at both corners. The flow bounds the tree
# by the 24 ns that are left instead of the core period, counting its own
# input delay of scan_budget into the path.
set_max_delay [expr {40.0 - 16.0 + $scan_budget}] -from [get_ports scan_en]

# test_mode is static within every mode, set before the first clock, so the
# flow bounds its paths by the same shift cycle instead of the core period
set_max_delay 34.0 -from [get_ports test_mode]
