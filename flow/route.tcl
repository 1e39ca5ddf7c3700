# Routing

source [file join [file dirname [info script]] config.tcl]

# Read the clock-tree stage in both modes at both corners
# Each mode has a scene at the slow and one at the fast corner, so that repair also sees the scan paths, which
# the functional constraints hold still.
read_db $build_dir/cts.odb
set libraries {}
foreach corner {slow fast} {
  foreach lib [corner_liberty $corner] {
    if {[lsearch $libraries $lib] < 0} {
      lappend libraries $lib
      read_liberty $lib
    }
  }
}
set shift_sdc_file $project_dir/constraints/shift.sdc
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${corner}_$mode -mode $mode -liberty [corner_liberty $corner]
  }
}
set block [ord::get_db_block]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding

# Print setup and hold slack of a scene
proc timing_summary {scene} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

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

# Free or hold the test ports in both modes
# Both modes hold scan_en and test_mode by case analysis, and the timer then gives their buffer trees no slew, so
# repair passed over an inverter of the scan_en tree that sign-off read at 391 ps against 320 ps at SS. The
# ports are freed for the limit repair and the limit report, and held again for timing.
proc set_test_ports {state} {
  foreach {scene value} {slow_func 0 slow_shift 1} {
    set_scene $scene
    if {$state eq "free"} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
      set_case_analysis $value [get_ports {scan_en test_mode}]
    }
  }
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
report_corners "global route" $report_dir/route_grt_timing.rpt

# Repair on the global routes
set hold_margin 15
set start [clock seconds]
global_route -start_incremental
set_test_ports free
repair_design
set_test_ports held
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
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
report_corners "detailed route" $report_dir/route_eco_timing.rpt
set start [clock seconds]
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "route: hold repair and routing of its cells took [expr {[clock seconds] - $start}] s"

# Route the clock trunks again on M6 and M7
# The router joins tree buffers that stand a few um apart on M4 and M5, despite the clock layer range, and moves
# trunks onto them again when it routes the hold cells. The trunk nets are routed once more at the end with M6 as
# the lowest layer, and their pins are still reached from below. Note that the lowest layer stays set in the
# design for any later routing call.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_ndr} {
    lappend trunk_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
puts "route: [llength $trunk_nets] trunk nets routed again in [expr {[clock seconds] - $start}] s"

# Find the trunk wires below M6 that are longer than a jog, as {net x y}
proc trunk_detours {trunk_nets} {
  set jog_limit 1000
  set detours {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $trunk_nets {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in {M6 M7}} {
        continue
      }
      if {max([$shape getDX], [$shape getDY]) > $jog_limit} {
        lappend detours [list $net [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  return $detours
}

# Find the signal nets with M6 wire in a box
proc m6_nets_in {box_x0 box_y0 box_x1 box_y1} {
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {[$bbox xMax] < $box_x0 || [$bbox xMin] > $box_x1 || [$bbox yMax] < $box_y0 || [$bbox yMin] > $box_y1} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape xMax] >= $box_x0 &&
          [$shape xMin] <= $box_x1 && [$shape yMax] >= $box_y0 && [$shape yMin] <= $box_y1} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Clear the way into trunk pins that the router reached from below
# Where M6 is full above a tree buffer, mostly under the reduction-bus wires, the router reaches its pin along
# M4. The signal nets on M6 right above that pin are taken up and routed again with the trunk, which then comes
# down onto the pin first.
set clear_reach 600
for {set round 1} {$round <= 3} {incr round} {
  set detours [trunk_detours $trunk_nets]
  if {![llength $detours]} {
    break
  }
  set cleared {}
  foreach detour $detours {
    lassign $detour net x y
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set near_x $pin_x
        set near_y $pin_y
      }
    }
    foreach ripped [concat [list $net] [m6_nets_in [expr {$near_x - $clear_reach}] [expr {$near_y - $clear_reach}] \
                                        [expr {$near_x + $clear_reach}] [expr {$near_y + $clear_reach}]]] {
      if {[lsearch -exact $cleared $ripped] < 0 && [$ripped getWire] ne "NULL"} {
        lappend cleared $ripped
        odb::dbWire_destroy [$ripped getWire]
      }
    }
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
  puts "route: round $round, [llength $detours] trunk wires below M6, [llength $cleared] nets routed again"
}

# Fill every row
# The tap cells stay where the floorplan put them, and fill takes every gap left.
filler_placement $filler_masters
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
