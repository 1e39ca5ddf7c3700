# Detailed routing and fill of the ECO

source [file join [file dirname [info script]] config.tcl]

# Read the repaired change in both modes at both corners
read_stage_scenes $repair_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

proc report_scenes {stage file_name} {
  set channel [open $file_name w]
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    set line [timing_summary $scene]
    puts "eco: $stage, $line"
    puts $channel $line
  }
  close $channel
}

# Put back the start layout fill that the change leaves free
# A filler goes back under its own name where no new cell covers its sites, before the router runs, since the
# decap cells among them hold M1 shapes that a wire laid in their empty sites would short. New fill takes the
# rest, the sites of the swept cells included.
set new_boxes [dict create]
foreach file_name [list $changes_file $repair_changes_file] {
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] change name
    if {$change in {added resized}} {
      set box [[$block findInst $name] getBBox]
      dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  close $channel
}
set restored 0
set dropped 0
set channel [open $build_dir/eco_fillers.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $channel
puts "eco: $restored fillers put back, $dropped covered by the change"
filler_placement -prefix $eco_filler_prefix $filler_masters

# Route the open nets in detail
# The full routing stage leaves M6 as the lowest layer in the design, so M1 is given again.
set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Bring the clock trunks back up to M6 and M7
set trunk_nets {}
foreach net [clock_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
clear_trunk_detours $trunk_nets 5 $report_dir/eco_drc.rpt eco

global_connect
check_placement -verbose

# Save the design and the hand-off
# The DEF is written before the extraction, which drops the router's patches.
write_db $build_dir/eco.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_masters $build_dir/final.v
puts "eco: wrote $build_dir/eco.odb, final.def and final.v"

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_scenes "extracted" $report_dir/eco_timing.rpt
report_checks -path_delay max -scene slow_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/eco_timing.rpt
report_checks -path_delay min -scene fast_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/eco_timing.rpt
set_test_ports free
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set_test_ports held
report_design_area

# Fail on a limit still broken
if {$slew_violations || $capacitance_violations} {
  puts "eco: FAIL $slew_violations slew and $capacitance_violations capacitance violations left"
  file delete $build_dir/final.def $build_dir/eco.odb
  exit 1
}
puts "eco: every slew and capacitance limit met"
