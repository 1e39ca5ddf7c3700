# Timing repair of the ECO

source [file join [file dirname [info script]] config.tcl]

# Read the imported change in both modes at both corners
read_stage_scenes $import_db
set block [ord::get_db_block]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25

proc report_scenes {stage} {
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    puts "eco: $stage, [timing_summary $scene]"
  }
}

# Hold the start layout cells
# Repair may add cells on any net, but it sizes and moves only the cells of the change.
set added [dict create]
set channel [open $changes_file]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "added"} {
    dict set added [lindex $fields 1] 1
  }
}
close $channel
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]
puts "eco: [llength $start_cells] start cells held, [dict size $added] cells of the change free"

# Lock the start layout places
# Repair makes room for a new cell by shifting its neighbours unless they are locked.
set locked {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Take up the wires of the nets that the change touched
set channel [open $build_dir/eco_touched_nets.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"

# Route the change globally and time it
set congestion_report $report_dir/eco_congestion.rpt
global_route -start_incremental
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
  puts "eco: global route failed: $message"
  exit 1
}
estimate_parasitics -global_routing
report_scenes "imported"

# Repair the limits, setup and hold of the change
# Hold is repaired only where it is missed. A margin would reach the start layout paths, which the estimate on global
# routes reads a few ps below their extracted slack: a margin of 5 ps added 1,840 delay cells there, and one of 0
# still padded 2,387 endpoints by 1,828 cells against coupling, which a margin just under 0 leaves out.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_margin -0.1
global_route -start_incremental
set_test_ports free
repair_design -slew_margin 10 -cap_margin 10
set_test_ports held
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize the cells of the change only
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] && ![dict exists $changed_names [$inst getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets of the repair
set repaired_nets 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr repaired_nets
    }
  }
}
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
  puts "eco: global route after repair failed: $message"
  exit 1
}
estimate_parasitics -global_routing
report_scenes "repaired"
puts "eco: [llength $changed] cells added or sized by repair, $repaired_nets routed nets taken up"

# Record the repair cells with the change
set channel [open $repair_changes_file w]
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    puts $channel "resized\t$name\t[dict get $masters_before $name]\t[[$inst getMaster] getName]"
  } else {
    puts $channel "added\t$name\t[[$inst getMaster] getName]\trepair"
  }
}
close $channel
write_db $repair_db
puts "eco: saved $repair_db"
