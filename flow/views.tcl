# Hand-off views

source [file join [file dirname [info script]] config.tcl]

# Pick the step, the mode and the output folders
set view_dir $outline_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
}
set work_dir $view_dir/work
file mkdir $view_dir $work_dir
set view_step abstract
if {[info exists ::env(VIEW_STEP)]} {
  set view_step $::env(VIEW_STEP)
}
if {$view_step ni {abstract constraints model check}} {
  puts "views: VIEW_STEP must be abstract, constraints, model or check, not $view_step"
  exit 1
}
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
set mode_sdc $project_dir/constraints/$view_mode.sdc
if {![file exists $mode_sdc]} {
  puts "views: no constraints for mode $view_mode ($mode_sdc)"
  exit 1
}
set final_def $build_dir/final.def
set final_spef $build_dir/final.spef
set lef_file $view_dir/$design_name.lef

# Read the routed design
# The ECO database is the one that final.def was written from. The DEF stands in if the database does not load.
if {[catch {read_db $build_dir/eco.odb} message]} {
  puts "views: eco.odb did not load ($message), reading final.def"
  read_flow_lefs
  read_def $final_def
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die_box [$block getDieArea]
puts [format "views: %s, die %.3f x %.3f um, %d ports" [$block getName] [expr {[$die_box dx] / double($dbu)}] \
  [expr {[$die_box dy] / double($dbu)}] [llength [$block getBTerms]]]

# Reserved tracks of a layer, as the floorplan blocked them
proc reserved_tracks {layer_name} {
  global reserved_track_period
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set reserved {}
  for {set index 0} {$index < [llength $positions]} {incr index $reserved_track_period} {
    lappend reserved [lindex $positions $index]
  }
  return $reserved
}

# Read the obstructions of one macro from a LEF file, as {layer x0 y0 x1 y1} in database units
proc lef_obstructions {file_name dbu} {
  set channel [open $file_name r]
  set in_obs 0
  set layer ""
  set found {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS {
        set in_obs 1
      }
      END {
        set in_obs 0
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$in_obs} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          lappend found [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        }
      }
    }
  }
  close $channel
  return $found
}

# Count the reserved tracks that an obstruction of the LEF narrows, by layer
# A track is open if a wire of minimum width on it keeps the minimum spacing to every obstruction.
proc blocked_tracks {file_name} {
  global reserved_layers dbu
  set obstructions [lef_obstructions $file_name $dbu]
  set result {}
  foreach layer_name $reserved_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [reserved_tracks $layer_name]
    set blocked {}
    foreach obstruction $obstructions {
      lassign $obstruction obstruction_layer x0 y0 x1 y1
      if {$obstruction_layer ne $layer_name} {
        continue
      }
      if {$horizontal} {
        set low $y0
        set high $y1
      } else {
        set low $x0
        set high $x1
      }
      set index [lsearch -integer -sorted -bisect $tracks [expr {$low - $clearance}]]
      if {$index < 0} {
        set index 0
      }
      for {} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track - $clearance >= $high} {
          break
        }
        if {$track + $clearance > $low} {
          dict set blocked $track 1
        }
      }
    }
    lappend result $layer_name [llength $tracks] [dict size $blocked]
  }
  return $result
}

# Check the reserved tracks in a LEF and print the count
proc check_reserved_tracks {file_name} {
  set failed 0
  foreach {layer_name total blocked} [blocked_tracks $file_name] {
    set open [expr {$total - $blocked}]
    puts "views: $layer_name $open of $total reserved tracks open, $blocked blocked in [file tail $file_name]"
    if {$blocked || !$total} {
      set failed 1
    }
  }
  return $failed
}

# Write the constraints of one mode as timed at SS
if {$view_step eq "constraints"} {
  read_flow_liberty slow
  read_spef $final_spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set mode_file $view_dir/${design_name}_$view_mode.sdc
  write_sdc $mode_file
  puts "views: [file tail $mode_file] written from [file tail $mode_sdc]"
  exit 0
}

# Write the timing model of one mode and corner
if {$view_step eq "model"} {
  if {![info exists ::env(VIEW_CORNER)] || ![info exists corner_code($::env(VIEW_CORNER))]} {
    puts "views: VIEW_CORNER must be one of [lsort [array names corner_code]]"
    exit 1
  }
  set corner $::env(VIEW_CORNER)
  set code [string tolower $corner_code($corner)]
  read_flow_liberty $corner
  read_spef $final_spef

  # Derive the constraints without the port driving cell
  # The model can count the driver of the clock port into every arc, so that line is left out for the views.
  set model_sdc $work_dir/${view_mode}_model_$code.sdc
  set source_channel [open $mode_sdc r]
  set model_channel [open $model_sdc w]
  set dropped 0
  while {[gets $source_channel line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $model_channel $line
  }
  close $source_channel
  close $model_channel
  puts "views: $model_sdc written, $dropped set_driving_cell lines left out"

  # Time the corner
  set ::clock_tree_built 1
  read_sdc $model_sdc
  puts [format "views: %s %s, setup worst %.1f ps, hold worst %.1f ps" $view_mode $corner [worst_slack -max] \
    [worst_slack -min]]

  # Write the model
  set model_name ${design_name}_${view_mode}_$code
  set model_file $view_dir/$model_name.lib
  set start [clock seconds]
  write_timing_model -library_name $model_name -cell_name $design_name $model_file
  puts "views: $model_file written in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Check the written views
# Each view is read back, the LEF against the database's ports and reserved tracks, each model against the ports.
if {$view_step eq "check"} {
  set failed 0
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set signal_ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }

  # Read the abstract back
  if {![file exists $lef_file]} {
    puts "views: FAIL $lef_file is missing"
    exit 1
  }
  read_lef $lef_file
  set master ""
  foreach lib [$db getLibs] {
    if {[file tail [$lib getName]] eq [file tail $lef_file] || [file rootname [$lib getName]] eq $design_name} {
      set master [$lib findMaster $design_name]
    }
  }
  if {$master eq "" || $master eq "NULL"} {
    puts "views: FAIL no macro $design_name in $lef_file"
    exit 1
  }
  set pin_count [llength [$master getMTerms]]
  puts [format "views: LEF macro %s, %.3f x %.3f um, %d pins, %d obstruction shapes" [$master getName] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $pin_count \
    [llength [$master getObstructions]]]
  if {[$master getWidth] != [$die_box dx] || [$master getHeight] != [$die_box dy]} {
    puts "views: FAIL LEF size differs from the die"
    set failed 1
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] || $pin_count != [llength [$block getBTerms]]} {
    puts "views: FAIL LEF pins differ from the design's [llength [$block getBTerms]] ports: [lrange $missing 0 9]"
    set failed 1
  }
  if {[check_reserved_tracks $lef_file]} {
    puts "views: FAIL reserved tracks blocked in $lef_file"
    set failed 1
  }

  # Check that every signal pin keeps the spacing to the obstructions
  foreach box [$master getObstructions] {
    lappend obstruction_boxes([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set covered {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        if {![info exists obstruction_boxes($layer_name)]} {
          continue
        }
        set spacing [$layer getSpacing]
        set x0 [expr {[$box xMin] - $spacing}]
        set y0 [expr {[$box yMin] - $spacing}]
        set x1 [expr {[$box xMax] + $spacing}]
        set y1 [expr {[$box yMax] + $spacing}]
        foreach obstruction $obstruction_boxes($layer_name) {
          lassign $obstruction ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            dict set covered [$mterm getName] 1
            break
          }
        }
      }
    }
  }
  puts "views: [dict size $covered] of $pin_count pins closer than the spacing to an obstruction"
  if {[dict size $covered]} {
    puts "views: FAIL pins under obstructions: [lrange [dict keys $covered] 0 9]"
    set failed 1
  }

  # Read each timing model back
  if {![info exists ::env(VIEW_MODELS)] || ![llength $::env(VIEW_MODELS)]} {
    puts "views: FAIL VIEW_MODELS does not name the models to check"
    exit 1
  }
  foreach model $::env(VIEW_MODELS) {
    set model_name ${design_name}_$model
    set model_file $view_dir/$model_name.lib
    if {![file exists $model_file]} {
      puts "views: FAIL $model_file is missing"
      set failed 1
      continue
    }
    if {[catch {read_liberty $model_file} message]} {
      puts "views: FAIL $model_file does not load: $message"
      set failed 1
      continue
    }
    set cell [get_lib_cells -quiet $model_name/$design_name]
    if {![llength $cell]} {
      puts "views: FAIL no cell $design_name in library $model_name"
      set failed 1
      continue
    }
    set model_ports {}
    foreach pin [get_lib_pins -quiet $model_name/$design_name/*] {
      dict set model_ports [get_property $pin name] [get_property $pin direction]
    }
    set missing {}
    dict for {name direction} $signal_ports {
      if {![dict exists $model_ports $name] || [dict get $model_ports $name] ne $direction} {
        lappend missing $name
      }
    }
    set total [dict size $signal_ports]
    puts "views: [file tail $model_file] has [dict size $model_ports] pins,\
      [llength $missing] of $total ports missing or wrong"
    if {[llength $missing]} {
      puts "views: FAIL [file tail $model_file] lacks [lrange $missing 0 9]"
      set failed 1
    }
  }
  if {$failed} {
    puts "views: check FAILED"
    exit 1
  }
  puts "views: check passed"
  exit 0
}

# Write the netlist
read_flow_liberty slow
read_spef $final_spef
set ::clock_tree_built 1
read_sdc $sdc_file
write_verilog -remove_cells $filler_masters $view_dir/$design_name.v
puts "views: $design_name.v written"

# Copy the parasitics for each corner
# The kit has one set of extraction rules, so every corner gets the same extracted values under its own name.
foreach corner {slow typical fast} {
  set spef_file $view_dir/${design_name}_[string tolower $corner_code($corner)].spef
  file copy -force $final_spef $spef_file
  file mtime $spef_file [clock seconds]
  puts "views: [file tail $spef_file] copied from [file tail $final_spef]"
}

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Write the pin order
# Edges come in the order north, east, south and west, with ports by x on the first and third and by y on the others.
set edge_rank {north 0 east 1 south 2 west 3}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list north [expr {[$die_box yMax] - [$box yMax]}] east [expr {[$die_box xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die_box yMin]}] west [expr {[$box xMin] - [$die_box xMin]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {$edge in {north south}} {
    set position $x
  } else {
    set position $y
  }
  lappend rows [list [dict get $edge_rank $edge] $position [$bterm getName] [string tolower [$bterm getIoType]] \
    $edge [[$box getTechLayer] getName] $x $y]
}
set rows [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]
set rows [lsort -integer -index 0 $rows]
set channel [open $view_dir/pin_order.csv w]
puts $channel "name,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row rank position name direction edge layer x y
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
close $channel
puts "views: pin_order.csv written, [llength $rows] ports"

# Take a box out of a list of boxes
proc subtract_box {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $box
      continue
    }
    if {$hy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $x0 $hy1 $x1 $y1]
    }
    set middle_y0 [expr {max($y0, $hy0)}]
    set middle_y1 [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} {
      lappend result [list $x0 $middle_y0 $hx0 $middle_y1]
    }
    if {$hx1 < $x1} {
      lappend result [list $hx1 $middle_y0 $x1 $middle_y1]
    }
  }
  return $result
}

# Gather the pin shapes by layer
# The supply ports take the grid's M8 and M9 straps as well as their DEF pins.
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $power_pin_layers} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pin_shapes($name) [lsort -unique $shapes]
}

# Obstruct each routing layer up to M7 over the die
# M6 and M7 stay open over every reserved track, with the minimum spacing on each side of a wire there. Pins keep
# the same spacing to the obstructions, which are given the minimum width as their design-rule width, because
# the block's own wires beside the tracks and pins are of that width.
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_name [$layer getName]
  if {$layer_name in $power_pin_layers || $layer_name eq "Pad"} {
    continue
  }
  lappend obstruction_layers $layer_name
  set boxes [list $die]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$layer_name in $reserved_layers} {
    foreach track [reserved_tracks $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set boxes [subtract_box $boxes [list [lindex $die 0] [expr {$track - $clearance}] [lindex $die 2] \
          [expr {$track + $clearance}]]]
      } else {
        set boxes [subtract_box $boxes [list [expr {$track - $clearance}] [lindex $die 1] \
          [expr {$track + $clearance}] [lindex $die 3]]]
      }
    }
  }
  set spacing [$layer getSpacing]
  foreach name [array names pin_shapes] {
    foreach shape $pin_shapes($name) {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$pin_layer eq $layer_name} {
        set boxes [subtract_box $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
          [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
      }
    }
  }
  set obstructions($layer_name) $boxes
  puts "views: $layer_name obstructed by [llength $boxes] rectangles"
}

# Format a box in microns
proc lef_rect {box} {
  global dbu
  lassign $box x0 y0 x1 y1
  return [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Write the abstract
set channel [open $lef_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel ""
puts $channel "MACRO $design_name"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $design_name 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [expr {[$die_box dx] / double($dbu)}] \
  [expr {[$die_box dy] / double($dbu)}]]
puts $channel "  SYMMETRY X Y ;"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$name in $clock_ports} {
    set use CLOCK
  }
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION [$bterm getIoType] ;"
  puts $channel "    USE $use ;"
  puts $channel "    PORT"
  set current ""
  foreach shape [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pin_shapes($name)]]] {
    set layer_name [lindex $shape 0]
    if {$layer_name ne $current} {
      puts $channel "      LAYER $layer_name ;"
      set current $layer_name
    }
    puts $channel "        [lef_rect [lrange $shape 1 4]]"
  }
  puts $channel "    END"
  puts $channel "  END $name"
}
puts $channel "  OBS"
foreach layer_name $obstruction_layers {
  set layer [$tech findLayer $layer_name]
  if {[llength $obstructions($layer_name)] == 1} {
    puts $channel "    LAYER $layer_name ;"
  } else {
    puts $channel [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [expr {[$layer getWidth] / double($dbu)}]]
  }
  foreach box $obstructions($layer_name) {
    puts $channel "      [lef_rect $box]"
  }
}
puts $channel "  END"
puts $channel "END $design_name"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
puts "views: $lef_file written"

# Check the reserved tracks in the abstract
if {[check_reserved_tracks $lef_file]} {
  puts "views: FAIL reserved tracks blocked in the abstract"
  exit 1
}
