# Scan shift mode constraints

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so their delays take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Hold the chains in shift and the reset synchronizers in bypass, as the tester does for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains, sixteen on clk and one on ring_clk
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_in[15:0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[15:0]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[15:0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[15:0]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# Configuration ring
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# A and B streams
set stream_inputs [get_ports s_axis_* -filter "direction == input"]
set stream_outputs [get_ports s_axis_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# C stream
set result_inputs [get_ports m_axis_c_* -filter "direction == input"]
set result_outputs [get_ports m_axis_c_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 445 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs
set_output_delay {*}$core_outside -max 445 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Reduction bus
set_input_delay {*}$core_outside -max 610 [get_ports rbus_in*]
set_input_delay {*}$core_outside -min 0 [get_ports rbus_in*]
set_output_delay {*}$core_outside -max 610 [get_ports rbus_out*]
set_output_delay {*}$core_outside -min 0 [get_ports rbus_out*]

# Every register loads its scan input while scan_en is high, so nothing that the streams, the C port or the
# reduction bus carry is captured in this mode, and their budgets belong to functional mode alone.
set_false_path -from [concat $stream_inputs $result_inputs [get_ports rbus_in*]]
set_false_path -to [concat $stream_outputs $result_outputs [get_ports rbus_out*]]

# In test mode the reset pins bypass their synchronizers and reach every register with a reset, yet they still change
# with no relation to either clock. Bound them to half the shift period, as for the scan inputs, and drop hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The configuration and snapshot handshakes between clk and ring_clk stay in the netlist in this mode. Keep the
# functional bound of one core clock period on each crossing, and drop hold across it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
