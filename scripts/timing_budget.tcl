# Timing budget of a layout

source [file join [file dirname [info script]] .. flow config.tcl]

# Inputs
# BUDGET_DB names a saved stage, or BUDGET_DEF a DEF with BUDGET_SPEF its extracted wires. A stage before the clock
# tree is timed with ideal clocks and wires estimated from placement.
set budget_name $::env(BUDGET_NAME)
set budget_dir $project_dir/build/budget/$budget_name
file mkdir $budget_dir

if {[info exists ::env(BUDGET_DB)]} {
  read_db $::env(BUDGET_DB)
} else {
  read_flow_lefs
  read_def $::env(BUDGET_DEF)
}
read_flow_liberty slow
set routed [info exists ::env(BUDGET_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# Wires
if {$routed} {
  read_spef $::env(BUDGET_SPEF)
} else {
  set_flow_rc
  estimate_parasitics -placement
}
puts "budget: $budget_name, clk period [get_property [get_clocks clk] period] ps, [expr {$routed ? {extracted wires, propagated clocks} : {estimated wires, ideal clocks}}]"

# Every endpoint with its worst slack
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format end -digits 1 \
  > $budget_dir/endpoints.rpt

# Failing paths in full, with input pins for the wire delays
# BUDGET_SLACK_MAX widens the report to paths that meet by less, for a stage that meets the clock.
set slack_max 0
if {[info exists ::env(BUDGET_SLACK_MAX)]} {
  set slack_max $::env(BUDGET_SLACK_MAX)
}
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $slack_max \
  -fields {input_pins fanout} -digits 1 > $budget_dir/failing.rpt

report_worst_slack -max -digits 1
report_tns -digits 1
puts "budget: reports in $budget_dir"
