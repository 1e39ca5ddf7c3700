# Limit repair on the routed design

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] stage_procs.tcl]

# Pick the step
# The router gave up after three rounds with over 4,000 violations when it ran in the session of the repair, and
# closed to none from the saved database, so the repaired design is saved and routed in a session of its own.
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}
if {$eco_step ni {repair route}} {
  puts "eco: ECO_STEP must be repair or route, not $eco_step"
  exit 1
}
set repaired_db $build_dir/eco_repair.odb

# Read the design in both modes at both corners
if {$eco_step eq "repair"} {
  read_stage_scenes $build_dir/route.odb
} else {
  read_stage_scenes $repaired_db
}
set block [ord::get_db_block]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Print slack and limit checks of every scene
proc report_eco {stage} {
  foreach scene {slow_func fast_func slow_shift fast_shift} {
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set_test_ports free
  puts "eco: $stage, test ports free, [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -digits 1
  set_test_ports held
}

# Repair the limits and save the placed cells
if {$eco_step eq "repair"} {
  read_spef $build_dir/route.spef
  pick_port_reference
  report_eco "routed"

  # Record the cells before repair
  remove_fillers
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair slew and load with the test ports free
  # The margin keeps 10% of each limit in hand, because sign-off's extraction differs from the flow's by a few
  # percent on single nets.
  set limit_margin 10
  global_route -start_incremental
  set_test_ports free
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  set_test_ports held

  # Buffer the inputs that the repairs left bare
  # The tree stage buffers each port that meets anything but a buffer. A port that met a repair buffer then
  # was not buffered, and the later repairs may take that buffer out, which left s_axis_a_tlast and
  # s_axis_a_tvalid meeting logic in the compact layout (sign-off's port_buffers item). The clocks have their
  # trees, and scan_en and test_mode are held by case analysis in every mode that sign-off times.
  set bare_ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
        [$bterm getName] in {clk ring_clk scan_en test_mode}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master_name]} {
        set bare 0
        break
      }
      if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer \
        -net_name port_net]
      set_dont_touch [get_cells [$buffer getName]]
      puts "eco: port [$bterm getName] buffered"
      incr bare_ports
    }
  }
  puts "eco: $bare_ports bare ports buffered"

  # Find the new and resized cells
  set changed {}
  set changed_names [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend changed $inst
      dict set changed_names $name 1
      incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      dict set changed_names $name 1
      incr resized
    }
  }
  puts "eco: $added cells added, $resized resized"

  # Legalize only the changed cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  source [file join [file dirname [info script]] last_fixes.tcl]

  # Take up the wires of the touched nets
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # Route the touched nets globally
  set congestion_report $report_dir/eco_congestion.rpt
  if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
    puts "eco: global route failed: $message"
    exit 1
  }
  write_db $repaired_db
  puts "eco: saved $repaired_db"
  exit 0
}

# Route the touched nets in detail
# The routing stage's trunk pass leaves M6 as the lowest layer in the design, so M1 is given again.
set start [clock seconds]
route_full_range $report_dir/eco_drc.rpt
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Bring the clock trunks back up to M6 and M7
# The routing stage clears the way into trunk pins in three rounds, and the routing of the touched nets can
# leave a trunk on M4 again.
set trunk_nets {}
foreach net [clock_trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
clear_trunk_detours $trunk_nets 5 $report_dir/eco_drc.rpt eco

# Move the cells of the second round and route their nets
# Where two moves routed together leave the trunk pass with violations that each alone does not, the outline
# lists the second in last_fix_moves_late, and it is routed on the finished routes of the first.
if {[llength $last_fix_moves_late]} {
  global_route -start_incremental
  set late_nets [dict create]
  foreach move $last_fix_moves_late {
    lassign $move name dx dy
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: FAIL, no cell $name to move"
      exit 1
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    puts "eco: moved $name by $dx $dy in the second round"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set late_nets [$net getName] $net
      }
    }
  }
  check_placement -verbose
  dict for {name net} $late_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $late_nets] nets to route again in the second round"
  if {[catch {global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt} message]} {
    puts "eco: global route of the second round failed: $message"
    exit 1
  }
  route_full_range $report_dir/eco_drc.rpt
  clear_trunk_detours $trunk_nets 5 $report_dir/eco_drc.rpt eco
}

# Fill every row
fill_rows $filler_masters
global_connect
check_placement -verbose

# Save the design and the hand-off
# The DEF is written before the extraction, which drops the router's patches.
save_stage eco
write_def $build_dir/final.def
write_verilog -remove_cells $filler_masters $build_dir/final.v
puts "eco: wrote $build_dir/final.def and final.v"

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
pick_port_reference
report_eco "extracted"
set channel [open $report_dir/eco_timing.rpt w]
close $channel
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
