# Timing of the changed register inputs

source [file join [file dirname [info script]] config.tcl]

# Read the ECO layout with its extracted wires
read_stage_scenes $build_dir/eco.odb
read_spef $build_dir/final.spef
set block [ord::get_db_block]

# Find the register inputs that the change rebuilt
# The import stage lists them in the plan, and the spare stage in a table of its own.
set pins {}
foreach file_name [list $plan_file $build_dir/eco_sinks.tsv] {
  if {![file exists $file_name]} {
    continue
  }
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sink"} {
      set inst [$block findInst [lindex $fields 1]]
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [lindex $fields 2]"]
    }
  }
  close $channel
}
puts "eco_report: [llength $pins] rebuilt register inputs"

# Report the worst setup and hold of each scene at those inputs
proc worst_at {delay scene pins} {
  global report_dir
  set file_name $report_dir/eco_endpoints_$delay.txt
  report_checks -path_delay $delay -scene $scene -to $pins -format end -digits 1 > $file_name
  set channel [open $file_name]
  set worst ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\(?(MET|VIOLATED)\)?\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $channel
  file delete $file_name
  if {$worst eq ""} {
    puts "eco_report: no $delay path found at the rebuilt inputs in $scene"
    exit 1
  }
  return $worst
}

set report [open $report_dir/eco_endpoints.rpt w]
foreach scene {slow_func fast_func slow_shift fast_shift} {
  set line [format "%s: setup %.1f ps, hold %.1f ps at the rebuilt inputs" $scene \
    [worst_at max $scene $pins] [worst_at min $scene $pins]]
  puts "eco_report: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -scene slow_func -to $pins -format full_clock_expanded -digits 1 >> $report_dir/eco_endpoints.rpt
report_checks -path_delay min -scene fast_func -to $pins -format full_clock_expanded -digits 1 >> $report_dir/eco_endpoints.rpt
