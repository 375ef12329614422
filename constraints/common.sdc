# CLOCK MARGINS
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x34}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# sequence link
set seq_inputs [get_ports {seq_valid seq_data[*]}]
set_input_delay {*}$core -max $seq_budget $seq_inputs
set_input_delay {*}$core -min 0 $seq_inputs
set_output_delay {*}$core -max $seq_budget [get_ports seq_ready]
set_output_delay {*}$core -min 0 [get_ports seq_ready]

# descriptor and table stream
set stream_inputs [get_ports {desc_ready tbl_ready}]
set stream_outputs [get_ports {desc_valid desc_data[*] tbl_valid tbl_last tbl_data[*]}]
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ASYNCHRONOUS INPUTS
# These inputs have no clock outside; the zero delays only give the bounds below a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n engine_id[*]}]
# Each reset port enters a two-flop synchronizer in its own domain, so only the first stage needs a bounded arrival.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# A reset edge may land in any cycle, so a hold check on it means nothing.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# engine_id is tied at the controller top and never changes while a clock runs; the bound only keeps its wires short.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {engine_id[*]}]
# A static input has no edge to hold against.
set_false_path -hold -from [get_ports {engine_id[*]}]

# CLOCK DOMAIN CROSSINGS
# The domains meet only at two-flop synchronizers and the words that their four-phase handshakes hold stable, so one core cycle bounds the skew between bits.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the counter word and acknowledge going back to the ring.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The receiving synchronizer resolves any arrival, so no hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the way back to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
