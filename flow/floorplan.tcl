# Floorplan

source [file join [file dirname [info script]] config.tcl]

# Read the netlist
read_flow_lefs
read_flow_liberty slow
read_verilog $netlist_file
link_design $design_name
puts "floorplan: netlist $netlist_file"

# Measure cell and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set scan_extra_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
    set scan_extra_area [expr {$scan_extra_area + $twin_area - $area}]
  }
}

# Size the outline
# The scan flops replace the plain ones before any placement, so their area counts from the start. The die
# height solves (ratio * h - 2 * margin) * (h - 2 * margin) = core area, then snaps to the macro grid.
set start_area [expr {$cell_area + $scan_extra_area + $macro_area}]
set core_area [expr {$start_area / $core_utilization}]
set margin $core_margin
set quadratic_b [expr {-2.0 * $margin * ($die_aspect_ratio + 1.0)}]
set quadratic_c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $die_aspect_ratio * $quadratic_c)) / (2.0 * $die_aspect_ratio)}]
set die_height [expr {round($die_height / $macro_y_grid) * $macro_y_grid}]
set die_width [expr {round($die_height * $die_aspect_ratio / $macro_x_grid) * $macro_x_grid}]
puts [format "floorplan: the start area gives a die of %.3f x %.3f um" $die_width $die_height]

# Keep the frozen outline
# The outline was frozen at release 1.0, and the pins and the chip's floorplan rest on it, so a netlist of
# another size keeps it and starts at another utilization.
lassign $frozen_die die_width die_height
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set actual_utilization [expr {$start_area / ($core_width * $core_height)}]
puts [format "floorplan: %d cells, %.1f um2 as synthesized, %.1f um2 more with scan flops" $cell_count $cell_area $scan_extra_area]
puts [format "floorplan: macros %.1f um2, start area %.1f um2, core at %.0f%% needs %.1f um2" $macro_area $start_area [expr {100 * $core_utilization}] $core_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100 * $actual_utilization}]]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

# Block every fourth M6 and M7 track
# The obstructions go in before the power grid and the pins, so that neither lands on a reserved track.
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set die_box [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set reserved 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  for {set index 0} {$index < [llength $positions]} {incr index $reserved_track_period} {
    set track [lindex $positions $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die_box xMin] [expr {$track - $half_width}] \
        [$die_box xMax] [expr {$track + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die_box yMin] \
        [expr {$track + $half_width}] [$die_box yMax]
    }
    incr reserved
  }
  puts "floorplan: $reserved of [llength $positions] $layer_name tracks reserved"
}

# Prepare the clock trunk rule
set trunk_range [string map {- :} $clock_trunk_layers]
create_ndr -name $clock_trunk_ndr -spacing [list $trunk_range *2] -width [list $trunk_range *1]
puts "floorplan: clock trunks on $clock_trunk_layers with rule $clock_trunk_ndr"

# Find the macros
proc find_macro {instance_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\])${instance_name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro for $instance_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Count the macros of an instance name
proc macro_count {instance_name} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${instance_name}(\[./\]|$)" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# First track and pitch of a layer's grid in one direction, in database units
proc track_origin_pitch {layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]]
}

# Distance from a coordinate to the nearest grid point, between minus and plus half a pitch
proc grid_shift {coordinate origin pitch} {
  set remainder [expr {($coordinate - $origin) % $pitch}]
  return [expr {$remainder * 2 > $pitch ? $pitch - $remainder : -$remainder}]
}

# Place a macro near the macro grid with its signal pins on the routing grid
# Each M4 pin is centred on an M4 track and halfway between two M5 tracks. A pin under an M5 track gets a
# via whose M4 landing comes within 13 nm of the macro's own supply rail beside the pin, where the rule is 24 nm.
# Off the tracks, the pin is reached along M4 from the first M5 track outside the macro.
proc place_macro_at {instance_name x y orientation} {
  global macro_x_grid macro_y_grid
  set inst [find_macro $instance_name]
  set x [expr {round($x / $macro_x_grid) * $macro_x_grid}]
  set y [expr {floor($y / $macro_y_grid + 1e-6) * $macro_y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # Measure the first signal pin against the tracks
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [track_origin_pitch M4 y] m4_origin m4_pitch
  lassign [track_origin_pitch M5 x] m5_origin m5_pitch
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift_x [grid_shift $pin_x [expr {$m5_origin + $m5_pitch / 2}] $m5_pitch]
  set shift_y [grid_shift $pin_y $m4_origin $m4_pitch]

  # Turn a shift that would leave the core the other way
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] + $shift_x < [$core xMin]} {
    incr shift_x $m5_pitch
  } elseif {[$box xMax] + $shift_x > [$core xMax]} {
    incr shift_x -$m5_pitch
  }
  if {[$box yMin] + $shift_y < [$core yMin]} {
    incr shift_y $m4_pitch
  } elseif {[$box yMax] + $shift_y > [$core yMax]} {
    incr shift_y -$m4_pitch
  }

  # Move the macro by the shift
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set origin [$inst getOrigin]
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {[lindex $origin 0] + $shift_x}] [expr {[lindex $origin 1] + $shift_y}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-14s pins moved %+d nm in x and %+d nm in y onto the routing grid" $instance_name \
    [expr {round($shift_x * 1000.0 / $dbu)}] [expr {round($shift_y * 1000.0 / $dbu)}]]
  set box [$inst getBBox]
  puts [format "floorplan: %-14s %-20s %s at %.3f %.3f to %.3f %.3f" $instance_name \
    [[$inst getMaster] getName] $orientation [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
    [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
  return $inst
}

# Size of a macro in microns
proc macro_size {instance_name} {
  set master [[find_macro $instance_name] getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

# Split the core into three zones at the stage strips
set strip_x(1) [expr {$die_width / 3.0}]
set strip_x(2) [expr {2.0 * $die_width / 3.0}]
set keep [expr {$macro_halo + $strip_clearance}]
set west_zone [list $core_x0 [expr {$strip_x(1) - $keep}]]
set middle_zone [list [expr {$strip_x(1) + $keep}] [expr {$strip_x(2) - $keep}]]
set east_zone [list [expr {$strip_x(2) + $keep}] $core_x1]

# Place the A macros in the west zone
# Pins are on the left edge, so MY turns them east. Each pair faces a channel between its two macros. Where one
# macro holds the whole A value line, it stands at the west edge with its pins turned east, towards ingest A, the
# issue stage and the lanes.
if {[macro_count u_aval_ram]} {
  lassign [macro_size u_aval_ram] aval_width aval_height
  place_macro_at u_aval_ram [lindex $west_zone 0] [expr {$core_y1 - $aval_height}] MY
  set ingest_channel [expr {[lindex $west_zone 1] - [lindex $west_zone 0] - $aval_width}]
} else {
  lassign [macro_size u_aval_ram_0] aval_width aval_height
  place_macro_at u_aval_ram_0 [lindex $west_zone 0] [expr {$core_y1 - $aval_height}] MY
  place_macro_at u_aval_ram_1 [expr {[lindex $west_zone 1] - $aval_width}] [expr {$core_y1 - $aval_height}] R0
  set ingest_channel [expr {[lindex $west_zone 1] - [lindex $west_zone 0] - 2 * $aval_width}]
}
lassign [macro_size u_abmp_ram] abmp_width abmp_height
lassign [macro_size u_tptr_ram] tptr_width tptr_height
place_macro_at u_abmp_ram [lindex $west_zone 0] $core_y0 MY
place_macro_at u_tptr_ram [expr {[lindex $west_zone 1] - $tptr_width}] $core_y0 R0
puts [format "floorplan: ingest channel %.1f um, pointer channel %.1f um" $ingest_channel \
  [expr {[lindex $west_zone 1] - [lindex $west_zone 0] - $abmp_width - $tptr_width}]]
if {$aval_height + $abmp_height + 2 * $macro_halo > $core_height} {
  error "floorplan: core height $core_height um leaves no room between the A macros"
}

# Place the accumulators in the middle zone
lassign [macro_size u_acc_rf_0_0] acc_width acc_height
if {$accumulator_arrangement eq "columns"} {
  # Bank 0 stands on the west side and bank 1 on the east side, pins facing the lane channel.
  # Macro m of each bank is the m-th from the north, with one halo between neighbours.
  set acc_pitch [expr {ceil(($acc_height + $macro_halo) / $macro_y_grid) * $macro_y_grid}]
  set acc_top [expr {floor(($core_y1 - $acc_height) / $macro_y_grid) * $macro_y_grid}]
  for {set index 0} {$index < 4} {incr index} {
    set y [expr {$acc_top - $index * $acc_pitch}]
    place_macro_at u_acc_rf_0_$index [lindex $middle_zone 0] $y MY
    place_macro_at u_acc_rf_1_$index [expr {[lindex $middle_zone 1] - $acc_width}] $y R0
  }
  puts [format "floorplan: lane channel %.1f um, drain space %.1f um" \
    [expr {[lindex $middle_zone 1] - [lindex $middle_zone 0] - 2 * $acc_width}] \
    [expr {$acc_top - 3 * $acc_pitch - $core_y0}]]
} else {
  # Macros 0 and 1 of each bank stand in the north tier and macros 2 and 3 in the south tier, above the drain
  # space. Macro m of bank 0 faces macro m of bank 1 across the pin channel of lane pair m, and the two pairs
  # of a tier stand back to back.
  set pair_channel [expr {([lindex $middle_zone 1] - [lindex $middle_zone 0] - 4 * $acc_width - \
    $accumulator_pair_gap) / 2.0}]
  set north_y [expr {floor(($core_y1 - $acc_height) / $macro_y_grid) * $macro_y_grid}]
  set south_y [expr {$core_y0 + $accumulator_drain_space}]
  for {set index 0} {$index < 4} {incr index} {
    set y [expr {$index < 2 ? $north_y : $south_y}]
    set x [lindex $middle_zone 0]
    if {$index % 2} {
      set x [expr {$x + 2 * $acc_width + $pair_channel + $accumulator_pair_gap}]
    }
    place_macro_at u_acc_rf_0_$index $x $y MY
    place_macro_at u_acc_rf_1_$index [expr {$x + $acc_width + $pair_channel}] $y R0
  }
  puts [format "floorplan: pair channels %.1f um, lane band %.1f um, drain space %.1f um" $pair_channel \
    [expr {$north_y - $south_y - $acc_height}] $accumulator_drain_space]
}

# Place the dense B macros in the east zone
lassign [macro_size u_bden_ram_0] bden_width bden_height
place_macro_at u_bden_ram_0 [lindex $east_zone 0] [expr {$core_y1 - $bden_height}] MY
place_macro_at u_bden_ram_1 [expr {[lindex $east_zone 1] - $bden_width}] [expr {$core_y1 - $bden_height}] R0
puts [format "floorplan: expansion channel %.1f um" \
  [expr {[lindex $east_zone 1] - [lindex $east_zone 0] - 2 * $bden_width}]]

# Keep a halo around every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
    $inst setPlacementStatus FIRM
  }
}

# Insert tap cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spread pins along an edge on their own tracks
proc spread_pins {pins edge from to} {
  global die_width die_height pin_layer_vertical pin_depth
  set layer [[[ord::get_db] getTech] findLayer $pin_layer_vertical]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set origin [expr {[lindex [$grid getGridX] 0] / 1e3}]
  set pitch [expr {[$layer getPitch] / 1e3}]
  set width [expr {[$layer getWidth] / 1e3}]
  set step [expr {($to - $from) / [llength $pins]}]
  if {$edge eq "north"} {
    set y [expr {$die_height - $pin_depth / 2}]
  } else {
    set y [expr {$pin_depth / 2}]
  }
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $y] -pin_size [list $width $pin_depth]
    incr index
  }
}

# Bit names of a bus
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# Place the A and B pins on the north edge
set a_pins [concat {s_axis_a_tvalid s_axis_a_tlast s_axis_a_tuser s_axis_a_tready} [bus_bits s_axis_a_tdata 256]]
set b_pins [concat [bus_bits s_axis_b_tdata 256] {s_axis_b_tready s_axis_b_tuser s_axis_b_tlast s_axis_b_tvalid}]
spread_pins $a_pins north $core_x0 [expr {$die_width / 2 - 1}]
spread_pins $b_pins north [expr {$die_width / 2 + 1}] $core_x1

# Place the C pins in the middle third of the south edge, with clk at the centre
set c_pins [concat [bus_bits m_axis_c_tdata 256] [bus_bits m_axis_c_tuser 33] {m_axis_c_tvalid m_axis_c_tlast m_axis_c_tready}]
set c_half [expr {[llength $c_pins] / 2}]
spread_pins [lrange $c_pins 0 [expr {$c_half - 1}]] south $strip_x(1) [expr {$die_width / 2 - 1}]
spread_pins [lrange $c_pins $c_half end] south [expr {$die_width / 2 + 1}] $strip_x(2)
spread_pins {clk} south [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]

# Place test, core reset and ring pins on the outer thirds of the south edge
set test_pins [concat {test_mode scan_en rst_n} [bus_bits scan_in 17] [bus_bits scan_out 17]]
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid ring_in_first ring_out_ready} [bus_bits ring_in_data 8] \
  {ring_out_valid ring_out_first ring_in_ready} [bus_bits ring_out_data 8]]
spread_pins $test_pins south [expr {$strip_x(1) - 20}] [expr {$strip_x(1) - 2}]
spread_pins $ring_pins south [expr {$strip_x(2) + 2}] [expr {$strip_x(2) + 20}]

# Assign each reduction-bus bit a row
# Bit n has its own row, spread over the core, and its pins use the free M6 track nearest the row centre.
set rows_by_y {}
foreach row [$block getRows] {
  lappend rows_by_y [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $rows_by_y]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set rbus_width 512
set m6 [$tech findLayer $pin_layer_horizontal]
set m6_grid [$block findTrackGrid $m6]
set m6_origin [lindex [$m6_grid getGridY] 0]
set m6_pitch [$m6 getPitch]
for {set bit 0} {$bit < $rbus_width} {incr bit} {
  set row_index [expr {int(($bit + 0.5) * [llength $row_ys] / $rbus_width)}]
  set row_y [lindex $row_ys $row_index]
  set centre [expr {$row_y + $row_height / 2}]
  set track [expr {round(double($centre - $m6_origin) / $m6_pitch)}]
  if {$track % $reserved_track_period == 0} {
    if {$m6_origin + $track * $m6_pitch > $centre} {
      incr track -1
    } else {
      incr track
    }
  }
  set rbus_row($bit) $row_y
  set rbus_y($bit) [expr {($m6_origin + $track * $m6_pitch) / 1e3}]
}

# Place the reduction-bus pins at the same height on both edges
set m6_width [expr {[$m6 getWidth] / 1e3}]
for {set bit 0} {$bit < $rbus_width} {incr bit} {
  place_pin -pin_name "rbus_in\[$bit\]" -layer $pin_layer_horizontal \
    -location [list [expr {$pin_depth / 2}] $rbus_y($bit)] -pin_size [list $pin_depth $m6_width]
  place_pin -pin_name "rbus_out\[$bit\]" -layer $pin_layer_horizontal \
    -location [list [expr {$die_width - $pin_depth / 2}] $rbus_y($bit)] -pin_size [list $pin_depth $m6_width]
}
puts [format "floorplan: rbus bit 0 at y %.3f, bit %d at y %.3f, over %d rows" \
  $rbus_y(0) [expr {$rbus_width - 1}] $rbus_y([expr {$rbus_width - 1}]) [llength $row_ys]]

# Find the reduction-bus stages
foreach inst [$block getInsts] {
  if {[regexp {rbus_stage([12])_q[^\[]*\[([0-9]+)} [$inst getName] -> stage bit]} {
    if {[[$inst getMaster] isSequential]} {
      set rbus_flop($stage,$bit) $inst
    }
  }
}
foreach stage {1 2} {
  for {set bit 0} {$bit < $rbus_width} {incr bit} {
    if {![info exists rbus_flop($stage,$bit)]} {
      error "floorplan: no flop for reduction-bus stage $stage bit $bit"
    }
  }
}

# Collect the fixed cells of each row
set site_width [$site getWidth]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row_blocked([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Row orientation by height
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# Fix each stage flop in the row of its bit
# The flop is sized for its scan twin and kept a padding site clear of taps, so the swap needs no room.
set padding_width [expr {$padding_sites * $site_width}]
foreach stage {1 2} {
  for {set bit 0} {$bit < $rbus_width} {incr bit} {
    set inst $rbus_flop($stage,$bit)
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL" || $twin eq ""} {
      set twin [$inst getMaster]
    }
    set width [$twin getWidth]
    set y $rbus_row($bit)
    set x [expr {round($strip_x($stage) * $dbu) - $width / 2}]
    set x [expr {[$die_box xMin] + (($x - [$die_box xMin]) / $site_width) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      if {[info exists row_blocked($y)]} {
        foreach span $row_blocked($y) {
          lassign $span left right
          if {$x - $padding_width < $right && $x + $width + $padding_width > $left} {
            set x [expr {$right + $padding_width}]
            set moved 1
          }
        }
      }
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend row_blocked($y) [list $x [expr {$x + $width}]]
  }
}
puts [format "floorplan: rbus stages fixed at x %.1f and %.1f um" $strip_x(1) $strip_x(2)]

# Record the padded masters
set padded [apply_cell_padding]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.1f um2, scan addition %.1f um2, macro area %.1f um2" $cell_area $scan_extra_area $macro_area]
puts $report [format "start utilization %.2f%%" [expr {100 * $actual_utilization}]]
puts $report "padded masters: [lsort $padded]"
close $report

# Save
save_stage floorplan
