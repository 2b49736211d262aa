# Window SRAMs are clocked from an early branch, ahead of the registers at
# the slow corner: it widens the read path and meets the SRAMs' input hold
# of about 1 ns with few buffers
source $::env(OCC_FLOW)/lib.tcl

occ::early_macro_clocks RM_IHPSG13_2P_* {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}

# The tree builder's macro branches are left without sinks, and the early
# branches of the read gate span both SRAM strips. Loaded so, the gate's
# output took 1.3 ns at the slow corner and clocked its registers 1 ns after
# the free ones, so the early branches get a buffer of their own.
occ::remove_unloaded_buffers
occ::buffer_gate_loads u_read_gate.u_gate {_u_macro_clock[0-9]+$} sg13g2_buf_16 read_early_clock

# Port registers within a quarter of the sign-off bar of the mean arrival
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]
occ::balance_port_clocks core_clk slow u_read_gate.u_gate {^(clkbuf_regs|port_balance_root)} 0.12 sg13g2_buf_16
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(OCC_FLOW)/post_cts.tcl
