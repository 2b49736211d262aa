# occ_lane constraints, shared by every mode; the mode's file sets
# core_period and the case analysis before sourcing this

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
foreach { port value } $case_values {
  # Test controls are static within a mode
  set_case_analysis $value [get_ports $port]
}

# Drivers and loads at every port. The timing views go without drivers, since
# write_timing_model would count the clock port's driver into every arc.
if { ![info exists port_drivers] || $port_drivers } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Write channels from the top's staging registers beside the west edge, which
# launch early in the cycle; the lane registers them at its west edge
set write_inputs [get_ports {wr_valid[*] wr_addr[*] wr_data[*] wr_start wr_read_half}]
set_input_delay {*}$outside -max 2.0 $write_inputs
set_input_delay {*}$outside -min 0.0 $write_inputs

# Reset from the top's synchronizer, which releases it on a clock edge
set_input_delay {*}$outside -max 2.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Errors to the top's combiner input registers across the east column
set error_outputs [get_ports {err_valid err_first err_data[*]}]
set_output_delay {*}$outside -max 4.0 $error_outputs
set_output_delay {*}$outside -min 0.0 $error_outputs

# MBIST control from the top's sequencer and status back to it
set_input_delay {*}$outside -max 2.0 [get_ports {bist_en bist_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_start}]
set bist_outputs [get_ports {bist_done bist_fail bist_fail_mem[*] bist_fail_addr[*]}]
set_output_delay {*}$outside -max 4.0 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# Scan and test controls from the top's flops and lockup latches in the west column
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 2.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
