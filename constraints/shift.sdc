# GRADE
# Shift runs at 100 MHz in both grades; the grade sets the common part's port budgets of the sequence link and the
# stream, and its crossing bound.
source [file join [file dirname [info script]] grade.tcl]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Shift mode holds scan shift on, so every flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test control on as the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 4500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
