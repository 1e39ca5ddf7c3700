# Placement

source [file join [file dirname [info script]] config.tcl]
load_stage pdn slow
set db [ord::get_db]
set block [ord::get_db_block]

# Swap in the scan flops
# Each plain flop is rebuilt as its scan twin under the same name and place. SE goes to scan_en, which is
# its final net, and SI loops back from the flop's own QN until the chains are stitched, so the pin is
# loaded as it will be without a tie net of ten thousand loads.
set scan_enable_net [$block findNet scan_en]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {![string match "ICG*" [$master getName]]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  set output_net [[$scan_flop findITerm QN] getNet]
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm SI] connect $output_net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "place: $swapped flops swapped for scan flops, [llength $unswapped] sequential cells without a scan twin"
foreach name [lrange $unswapped 0 9] {
  puts "place: no scan twin for $name"
}

# Read the constraints
read_sdc $sdc_file
set_flow_rc
set_dont_use $dont_use_cells

# Keep the reduction-bus stages as placed
set rbus_flops [get_cells -quiet -filter "is_sequential == true" *rbus_stage*]
set_dont_touch $rbus_flops
puts "place: [llength $rbus_flops] reduction-bus flops held"

# Pad the cells with many pins
apply_cell_padding

# Place globally
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# Fix the spare cells
# The groups go in after global placement and before legalization, which moves the logic off them. In two builds
# with the groups fixed before global placement, the clock trunks in the ingest channel could not be brought back
# up to M6 and M7.
source [file join [file dirname [info script]] spare.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan.tcl]
stitch_chains [plan_chains] $build_dir/scan_chains_placed.tsv placed

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Size the drivers of long wires
# The multipliers stretch between the dense B registers in the east zone and the accumulators, and the
# cells that drive the stretched nets come from synthesis at their smallest size.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_tns > $report_dir/place_timing.rpt
report_wns >> $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/place_timing.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt
report_design_area
report_wns
report_tns

# Sum up the worst setup endpoints by unit
set near_slack 100
set unit_worst [dict create]
set unit_near [dict create]
set unit_failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $near_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit [lindex [split [string map {/ .} $endpoint] .] 0]
  set slack [get_property $path_end slack]
  if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
    dict set unit_worst $unit $slack
  }
  dict incr unit_near $unit
  dict incr unit_failing $unit [expr {$slack < 0}]
}
set report [open $report_dir/place_units.rpt w]
puts $report [format "%-24s %10s %12s %8s" unit worst_ps under_${near_slack}ps failing]
foreach unit [lsort [dict keys $unit_worst]] {
  puts $report [format "%-24s %10.1f %12d %8d" $unit [dict get $unit_worst $unit] \
    [dict get $unit_near $unit] [dict get $unit_failing $unit]]
}
close $report
puts "place: worst setup endpoints by unit in $report_dir/place_units.rpt"

# Estimate congestion
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt

# Save
save_stage place
write_verilog $build_dir/place.v
