# occ_top constraints, shared by every mode. The mode's file sets core_period,
# scan_timing (1 where the tester clocks core_clk and host_clk together),
# scan_budget and the case analysis before sourcing this.

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]
set jtag [at_mean_arrival tck]

# Load stream, west: the neighbour abuts
set load_inputs [get_ports {load_valid load_data[*] load_tag[*]}]
set_input_delay {*}$core -max 3.5 $load_inputs
set_input_delay {*}$core -min 0.0 $load_inputs
set_output_delay {*}$core -max 3.5 [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# Candidate stream, north: the correlator is across the die
set candidate_inputs [get_ports {cand_valid cand_data[*] cand_first}]
set_input_delay {*}$core -max 4.4 $candidate_inputs
set_input_delay {*}$core -min 0.0 $candidate_inputs
set_output_delay {*}$core -max 4.4 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# Label stream, east
set label_outputs [get_ports {label_valid label_data[*]}]
set_output_delay {*}$core -max 3.5 $label_outputs
set_output_delay {*}$core -min 0.0 $label_outputs

# Register port, north, on host_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$host -max 18.0 $register_inputs
set_input_delay {*}$host -min 0.0 $register_inputs
set_output_delay {*}$host -max 18.0 $register_outputs
set_output_delay {*}$host -min 0.0 $register_outputs

# TAP, south. TRST* is released against tck, as IEEE 1149.1 has the TAP follow
# TMS from the first rising edge after it; tdo changes on the falling edge.
set_input_delay {*}$jtag -max 50.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$jtag -clock_fall -max 50.0 [get_ports tdo]
set_output_delay {*}$jtag -clock_fall -min 0.0 [get_ports tdo]
# The falling-edge TAP registers (instruction, tdo, MBIST control) hold their
# reset values in Test-Logic-Reset and first change in an update state, so the
# release of TRST* is checked against them one tck period after the first falling edge
set_multicycle_path -setup 2 -from [get_ports trst_n] -fall_to [get_clocks tck]
# Removal stays at the first falling edge
set_multicycle_path -hold 1 -from [get_ports trst_n] -fall_to [get_clocks tck]

# Scan and test controls, south, from the tester on core_clk
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $scan_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
if { $scan_timing } {
  # The tester drives both resets on core_clk, since test_mode bypasses the synchronizers
  set_input_delay {*}$core -max $scan_budget [get_ports {core_rst_n host_rst_n}]
  set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n host_rst_n}]
} else {
  # Resets are asserted asynchronously and released through their synchronizers,
  # so the raw inputs need only a bound on the assertion
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n host_rst_n}]
  if { [info exists scan_hold_timed] && $scan_hold_timed } {
    # Removal as the scan modes check it, where the tester drives the resets on core_clk
    set_input_delay {*}$core -min 0.0 [get_ports {core_rst_n host_rst_n}]
  } else {
    # No hold check on an asynchronous input
    set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
  }
}

# Clock crossings. The register port crosses between host_clk and core_clk as held
# data behind synchronized requests, and the TAP's MBIST controls and status cross
# between tck and core_clk through synchronizers, so each crossing needs only a
# bound of one core period on its delay and no hold check.
set crossings {tck core_clk core_clk tck}
if { !$scan_timing } {
  lappend crossings host_clk core_clk core_clk host_clk
}
if { ![info exists scan_hold_timed] } {
  set scan_hold_timed 0
}
foreach { from to } $crossings {
  # Asynchronous crossing through a synchronizer or held data: bound the delay
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
  if { !$scan_hold_timed || "host_clk" ni [list $from $to] } {
    # Asynchronous crossing: no hold relation between the clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
