# Hand-off of the metal-only change

source [file join [file dirname [info script]] config.tcl]

# Read the spliced layout and save it
read_flow_lefs
read_def $build_dir/final.def
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "eco: FAIL, no cells in $build_dir/final.def"
  exit 1
}
check_placement -verbose
write_db $build_dir/eco.odb
write_verilog -remove_cells $filler_masters $build_dir/final.v
puts "eco: wrote $build_dir/eco.odb and final.v"

# Load both modes at both corners
set libraries {}
foreach corner {slow fast} {
  foreach lib [corner_liberty $corner] {
    if {[lsearch $libraries $lib] < 0} {
      lappend libraries $lib
      read_liberty $lib
    }
  }
}
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $project_dir/constraints/shift.sdc
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${corner}_$mode -mode $mode -liberty [corner_liberty $corner]
  }
}
set_flow_rc

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set channel [open $report_dir/eco_timing.rpt w]
foreach scene {slow_func fast_func slow_shift fast_shift} {
  set line [timing_summary $scene]
  puts "eco: extracted, $line"
  puts $channel $line
}
close $channel
set spare_cells {}
set channel [open $build_dir/eco_spares_used.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {$name ni $spare_cells} {
    lappend spare_cells $name
  }
}
close $channel
report_checks -path_delay max -scene slow_func -through [get_cells $spare_cells] -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report_dir/eco_timing.rpt
report_checks -path_delay min -scene fast_func -through [get_cells $spare_cells] -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report_dir/eco_timing.rpt
report_checks -path_delay max -scene slow_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/eco_timing.rpt
report_checks -path_delay min -scene fast_func -group_path_count 5 -format full_clock_expanded -digits 1 \
  >> $report_dir/eco_timing.rpt
set_test_ports free
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_timing.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
set_test_ports held

# Fail on a limit broken
if {$slew_violations || $capacitance_violations} {
  puts "eco: FAIL $slew_violations slew and $capacitance_violations capacitance violations"
  file rename -force $build_dir/final.def $build_dir/final_failed.def
  file delete $build_dir/eco.odb
  exit 1
}
puts "eco: every slew and capacitance limit met"
