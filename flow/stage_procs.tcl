# Procedures of the timing and routing stages

# Read a saved stage in both modes at both corners
# Each mode has a scene at the slow and one at the fast corner, so that repair also sees the scan paths, which
# the functional constraints hold still.
proc read_stage_scenes {db_file} {
  global sdc_file project_dir
  read_db $db_file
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
}

# Read the constraints again on the wires of the stage, where the outline asks for it
proc pick_port_reference {} {
  global port_reference_on_wires sdc_file project_dir
  if {!$port_reference_on_wires} {
    return
  }
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $project_dir/constraints/shift.sdc
  puts "port reference picked again on the stage's wires"
}

# Print setup and hold slack of a scene
proc timing_summary {scene} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Free or hold the test ports in both modes
# Both modes hold scan_en and test_mode by case analysis, and the timer then gives their buffer trees no slew, so
# repair passed over an inverter of the scan_en tree that sign-off read at 391 ps against 320 ps at SS. The
# ports are freed for the limit repair and the limit reports, and held again for timing.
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

# Find the nets on the clock trunk rule
proc clock_trunk_nets {} {
  global clock_trunk_ndr
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_ndr} {
      lappend trunk_nets $net
    }
  }
  return $trunk_nets
}

# Find the trunk wires below M6 that are longer than a jog, as {net x y}
proc trunk_detours {trunk_nets} {
  set jog_limit 1000
  set detours {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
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

# Find the nets with M6 wire in a box, trunks included
proc m6_nets_in {box_x0 box_y0 box_x1 box_y1} {
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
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

# Route on M1 to M7, and once more where violations are left
# A call that does not close stops after three rounds and can leave short M1 patches at cell pins across the
# block that break the M1 spacing (3,283 violations in the 1 GHz routing stage of release 1.4). A second call
# starts from those violations and clears them.
proc route_full_range {drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  set markers [[ord::get_db_block] findMarkerCategory DRC]
  if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
    detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  }
}

# Bring the clock trunks back up to M6 and M7
# Where M6 is full above a tree buffer, mostly under the reduction-bus wires, the router reaches its pin along M4.
# Each detour is taken up with every net on M6 above its nearest pin and above the detour itself, other trunks
# included, since one detour ran under another trunk that held the same M6 track. The trunks are routed again
# first, with M6 as the lowest layer, while the other nets taken up are marked special so that the router passes
# them by. Those nets then get the whole layer range back. Routed on M6 and M7 alone, as in the first version of
# this pass, they took M6 elsewhere, and the detours at 1 GHz grew from 2 to 31 in five rounds. Returns the
# detours left.
proc clear_trunk_detours {trunk_nets rounds drc_report stage} {
  set clear_reach 600
  for {set round 1} {$round <= $rounds} {incr round} {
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
      set blockers [concat \
        [m6_nets_in [expr {$near_x - $clear_reach}] [expr {$near_y - $clear_reach}] \
          [expr {$near_x + $clear_reach}] [expr {$near_y + $clear_reach}]] \
        [m6_nets_in [expr {$x - $clear_reach}] [expr {$y - $clear_reach}] [expr {$x + $clear_reach}] \
          [expr {$y + $clear_reach}]]]
      foreach ripped [concat [list $net] $blockers] {
        if {[lsearch -exact $cleared $ripped] < 0 && [$ripped getWire] ne "NULL"} {
          lappend cleared $ripped
          odb::dbWire_destroy [$ripped getWire]
        }
      }
    }

    # Route the trunks, then the nets that made way for them
    set held {}
    foreach ripped $cleared {
      if {[lsearch -exact $trunk_nets $ripped] < 0} {
        $ripped setSpecial
        lappend held $ripped
      }
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
    foreach ripped $held {
      $ripped clearSpecial
    }
    if {[llength $held]} {
      route_full_range $drc_report
    }
    puts "$stage: round $round, [llength $detours] trunk wires below M6, [llength $cleared] nets routed again"
  }
  set left [llength [trunk_detours $trunk_nets]]
  puts "$stage: $left trunk wires below M6 left"
  return $left
}

# Fill the rows, with plain fill where a signal wire runs on M1
# Decap cells hold M1 inside the row, and the router leaves short M1 jogs in gaps that it saw empty. A decap cell
# placed over such a jog shorts it (sign-off's LVS found one in the first 1 GHz release layout), so each decap
# cell over a signal M1 wire gives way to fill cells without M1.
proc fill_rows {masters} {
  filler_placement $masters
  set block [ord::get_db_block]
  set bin 2000
  set row_pitch 270
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set row [expr {[$box yMin] / $row_pitch}]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend decaps "$row,$x" $inst
      }
    }
  }
  set removed [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      for {set row [expr {([$shape yMin] - $row_pitch) / $row_pitch}]} {$row <= [$shape yMax] / $row_pitch} {incr row} {
        for {set x [expr {[$shape xMin] / $bin - 1}]} {$x <= [$shape xMax] / $bin + 1} {incr x} {
          if {![dict exists $decaps "$row,$x"]} {
            continue
          }
          foreach inst [dict get $decaps "$row,$x"] {
            set box [$inst getBBox]
            if {[$box xMin] < [$shape xMax] && [$box xMax] > [$shape xMin] && [$box yMin] < [$shape yMax] &&
                [$box yMax] > [$shape yMin]} {
              dict set removed [$inst getName] $inst
            }
          }
        }
      }
    }
  }
  dict for {name inst} $removed {
    odb::dbInst_destroy $inst
  }
  set plain {}
  foreach master $masters {
    if {[string match FILLER* $master]} {
      lappend plain $master
    }
  }
  if {[dict size $removed]} {
    filler_placement $plain
  }
  puts "fill: [dict size $removed] decap cells over signal M1 wires replaced by plain fill"
}
