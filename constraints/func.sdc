# GRADE
source [file join [file dirname [info script]] grade.tcl]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Functional mode holds scan shift off, so every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test control off as the controller drives it.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# The chains only shift in shift mode, but their ports stay wired to the first and last flops here.
# They take the sequence link's budget, which keeps every endpoint timed and costs the chains nothing.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $seq_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $seq_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
