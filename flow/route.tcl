# Routing

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] stage_procs.tcl]

# Read the clock-tree stage in both modes at both corners
read_stage_scenes $build_dir/cts.odb
set block [ord::get_db_block]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding

# Write the slack of every scene to a report
proc report_corners {stage file_name} {
  set channel [open $file_name w]
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    set line [timing_summary $scene]
    puts "route: $stage, $line"
    puts $channel $line
  }
  close $channel
}

# Limit the layers
# Signals stay on M1 to M7 and the clock trunks on M6 and M7, so M8 and M9 carry only the grid.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally
# Without -allow_congestion the router stops on overflow, and the stage then ends with the report.
set congestion_report $report_dir/route_congestion.rpt
set start [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: global route failed: $message"
  puts "route: congestion in $congestion_report"
  exit 1
}
puts "route: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
pick_port_reference
report_corners "global route" $report_dir/route_grt_timing.rpt

# Repair on the global routes
# Only hold misses beyond 5 ps are repaired, and the margin is left to the repair on the detailed routes.
set hold_margin -5
set start [clock seconds]
global_route -start_incremental
set_test_ports free
repair_design
set_test_ports held
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
  puts "route: global route after repair failed: $message"
  exit 1
}
check_placement -verbose
puts "route: repair took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corners "global route repaired" $report_dir/route_grt_timing.rpt
report_checks -path_delay max -scene slow_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/route_grt_timing.rpt
report_checks -path_delay min -scene fast_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/route_grt_timing.rpt
save_stage grt

# Stop short of detailed routing on a missed clock
# Setup gains about 20 ps from global to detailed routes at this size, so a small miss may go on.
set setup_allowance -20.0
set hold_allowance -5.0
set setup_slack [worst_slack -max -scene slow_func]
set hold_slack [worst_slack -min]
if {$setup_slack < $setup_allowance || $hold_slack < $hold_allowance} {
  puts [format "route: setup %.1f ps at the slow corner or hold %.1f ps is too far off to route in detail" \
    $setup_slack $hold_slack]
  exit 1
}

# Route in detail
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Repair hold on the extracted wires
# The routed wires take up to 12 ps of hold slack from the global-route estimate at the fast corner, mostly on
# the reduction-bus inputs, so hold is repaired once more and the new cells are routed. The extraction drops the
# router's patches, and the routing calls after it end with no violation left.
set routed_hold_margin 5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco.spef
read_spef $build_dir/route_eco.spef
pick_port_reference
report_corners "detailed route" $report_dir/route_eco_timing.rpt
set start [clock seconds]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "route: hold repair and routing of its cells took [expr {[clock seconds] - $start}] s"

# Route the clock trunks again on M6 and M7
# The router joins tree buffers that stand a few um apart on M4 and M5, despite the clock layer range, and moves
# trunks onto them again when it routes the hold cells. The trunk nets are routed once more at the end with M6 as
# the lowest layer, and their pins are still reached from below. Note that the lowest layer stays set in the
# design for any later routing call.
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
puts "route: [llength $trunk_nets] trunk nets routed again in [expr {[clock seconds] - $start}] s"

# Clear the way into trunk pins that the router reached from below
clear_trunk_detours $trunk_nets 3 $report_dir/route_drc.rpt route

# Fill every row
# The tap cells stay where the floorplan put them, and fill takes every gap left.
fill_rows $filler_masters
global_connect
check_placement -verbose

# Save the routed design and the netlist
# The DEF is written before the last extraction, which drops the router's patches.
save_stage route
write_verilog -remove_cells $filler_masters $build_dir/route.v
puts "route: wrote $build_dir/route.v"

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
pick_port_reference
report_corners "extracted" $report_dir/route_timing.rpt
report_checks -path_delay max -scene slow_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/route_timing.rpt
report_checks -path_delay min -scene fast_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/route_timing.rpt
set_test_ports free
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_timing.rpt
set_test_ports held
set channel [open $report_dir/route_clock.rpt w]
close $channel
foreach scene {slow_func fast_func} {
  report_clock_skew -scenes $scene >> $report_dir/route_clock.rpt
  report_clock_latency -scenes $scene >> $report_dir/route_clock.rpt
}
report_design_area
