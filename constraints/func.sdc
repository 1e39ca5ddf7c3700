# Functional mode constraints

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan is off in functional mode, so the scan enable and the test-mode bypass of the reset synchronizers are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The tester holds the scan inputs low outside shift mode, which alone times the chains.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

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

# Configuration ring
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# The scan outputs carry the last flop of each chain, which nothing outside reads in this mode. Cut them only once
# the chains are stitched, because before that they are constant and the exception would match no path.
set chain_heads [get_nets -quiet {scan_in[*]}]
if {[llength $chain_heads] && [llength [get_pins -quiet -of_objects $chain_heads]]} {
    set_output_delay {*}$core_outside -max 555 [get_ports {scan_out[15:0]}]
    set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[15:0]}]
    set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
    set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# The resets are asynchronous to both clocks and enter two-flop synchronizers. Bound the wire from each pin to its
# synchronizers to 1,000 ps so that every synchronizer sees an edge within one core clock, and drop hold, which a
# synchronizer does not need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration and counter snapshots cross between clk and ring_clk by request and acknowledge handshakes whose data
# stays stable until the synchronized request is seen. Bound each crossing to one core clock period so that the data
# settles before the request has passed two synchronizer flops, and drop hold across the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
