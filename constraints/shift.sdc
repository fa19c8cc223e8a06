# CLOCKS
# The 25 MHz scan clock drives both clock ports during shift.
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0.0 20.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test mode hands both resets to the tester and bypasses their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the register reset inactive while it shifts.
set_case_analysis 1 [get_ports axi_rst_n]

source [file join [file dirname [info script]] ports.tcl]

# WEST EDGE: TEST
# scan_en stays free, so that its tree and both inputs of every scan flop are
# timed at the shift clock. Chain 0 starts on the axi_clk flops.
set scan_inputs [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_en}]
set_input_delay {*}$core -max 16.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$registers -max 16.0 [get_ports {scan_in[0]}]
set_input_delay {*}$registers -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
