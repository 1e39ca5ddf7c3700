# Layout target check

source [file join [file dirname [info script]] .. flow config.tcl]

set routed_def $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set routed_def $::env(CHECK_DEF)
}
set routed_spef $build_dir/final.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set routed_spef $::env(CHECK_SPEF)
}
set start_def $build_dir/floorplan.def
if {[info exists ::env(CHECK_START_DEF)]} {
  set start_def $::env(CHECK_START_DEF)
}

# Targets of the specification
set slvt_limit 0.28
set skew_limit 80.0
set insertion_limit 350.0
set utilization_tolerance 0.02
set aspect_tolerance 0.01

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "check_targets: $passed passed, $failed failed"
  if {$failed > 0} {
    exit 1
  }
  exit 0
}

# Read the routed design at both corners
foreach path [list $routed_def $routed_spef $start_def] {
  if {![file exists $path]} {
    verdict inputs 0 "$path is missing"
    finish
  }
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_flow_lefs
read_def $routed_def
puts "check_targets: reading $routed_def"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances
set macros {}
set logic_cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[lsearch $filler_masters $master_name] >= 0} {
    continue
  } elseif {[string match TAPCELL* $master_name]} {
    lappend taps $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend logic_cells $inst
  }
}
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}
proc total_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [area_of $inst]}]
  }
  return $area
}

# Check the outline against the floorplan
set start_file [open $start_def r]
set start_names [dict create]
set start_die ""
set in_components 0
while {[gets $start_file line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set start_die [list $x0 $y0 $x1 $y1]
  } elseif {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_names $name 1
  }
}
close $start_file
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
verdict aspect_ratio [expr {abs($aspect - $die_aspect_ratio) <= $aspect_tolerance && $die_width > $die_height && $die_box eq $start_die}] \
  [format "die %.3f x %.3f um, %.3f:1, %s the floorplan's" $die_width $die_height $aspect \
  [expr {$die_box eq $start_die ? "same as" : "differs from"}]]

# Check the starting utilization and report the routed one
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area [total_area $macros]
set start_area 0.0
foreach inst $logic_cells {
  set name [$inst getName]
  if {[dict exists $start_names $name] || [dict exists $start_names [string map {\\ {}} $name]]} {
    set start_area [expr {$start_area + [area_of $inst]}]
  }
}
set cell_area [total_area $logic_cells]
set tap_area [total_area $taps]
set start_utilization [expr {($start_area + $macro_area) / $core_area}]
set routed_utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($start_utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% at the start (target %.0f%%), %.1f%% routed with %.1f um2 of cells, %.1f um2 of taps and %.1f um2 of macros" \
  [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $routed_utilization}] \
  $cell_area $tap_area $macro_area]

# Check the SLVT share
set slvt 0
foreach inst $logic_cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / [llength $logic_cells]}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt [llength $logic_cells] \
  [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# Find which side of the die a pin is on
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return ""
}
proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

# Check the pin sides
set side_rules {
  {s_axis_a_* s_axis_b_*} north
  {m_axis_c_* ring_* scan_* test_mode rst_n clk} south
  {rbus_in*} west
  {rbus_out*} east
}
set side_misses {}
set side_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {patterns edge} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr side_count
        set place [pin_place $name]
        if {$place eq ""} {
          lappend side_misses "$name unplaced"
        } elseif {[edge_of {*}[lrange $place 0 1]] ne $edge} {
          lappend side_misses "$name on the [edge_of {*}[lrange $place 0 1]] edge"
        }
      }
    }
  }
}
verdict pin_sides [expr {$side_count > 0 && [llength $side_misses] == 0}] \
  [expr {[llength $side_misses] ? "[llength $side_misses] of $side_count on the wrong edge: [join [lrange $side_misses 0 4] {, }]" : "$side_count pins: A and B north, C, ring, test and clocks south, rbus_in west, rbus_out east"}]

# Check the reduction-bus bit order on both edges
set order_misses {}
set previous_in -1
set previous_out -1
for {set bit 0} {$bit < 512} {incr bit} {
  set in_place [pin_place "rbus_in\[$bit\]"]
  set out_place [pin_place "rbus_out\[$bit\]"]
  if {$in_place eq "" || $out_place eq ""} {
    lappend order_misses "bit $bit missing"
    continue
  }
  set in_y [lindex $in_place 1]
  set out_y [lindex $out_place 1]
  if {$in_y <= $previous_in} {
    lappend order_misses "rbus_in\[$bit\] not above bit [expr {$bit - 1}]"
  }
  if {$out_y <= $previous_out} {
    lappend order_misses "rbus_out\[$bit\] not above bit [expr {$bit - 1}]"
  }
  if {$in_y != $out_y} {
    lappend order_misses "bit $bit at y [expr {$in_y / double($dbu)}] west and [expr {$out_y / double($dbu)}] east"
  }
  set previous_in $in_y
  set previous_out $out_y
}
verdict rbus_order [expr {[llength $order_misses] == 0}] \
  [expr {[llength $order_misses] ? [join [lrange $order_misses 0 4] ", "] : "bits 0 to 511 rise from south to north at the same height west and east"}]

# Check the routing layers
set layer_misses {}
set layer_use [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer_name [[$shape getTechLayer] getName]
    dict set layer_use $layer_name 1
    if {$layer_name in {M8 M9 Pad}} {
      lappend layer_misses "net [$net getName] on $layer_name"
      break
    }
  }
}
set supply_layers [dict create]
foreach bterm [$block getBTerms] {
  set signal_type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$signal_type in {POWER GROUND}} {
        dict set supply_layers $layer_name 1
        if {$layer_name ni $power_pin_layers} {
          lappend layer_misses "supply pin [$bterm getName] on $layer_name"
        }
      } elseif {$layer_name in {M8 M9 Pad}} {
        lappend layer_misses "pin [$bterm getName] on $layer_name"
      }
    }
  }
}
if {[dict size $supply_layers] == 0} {
  lappend layer_misses "no supply pins"
}
verdict routing_layers [expr {[llength $layer_misses] == 0}] \
  [expr {[llength $layer_misses] ? [join [lrange $layer_misses 0 4] ", "] : "signals on [join [lsort [dict keys $layer_use]] { }], supply pins on [join [lsort [dict keys $supply_layers]] { and }]"}]

# Time the clock tree at both corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_flow_rc
read_spef $routed_spef

# Check skew and insertion delay of the core clock
# Each sink's latency is taken midway between its early and late arrival. The sinks are the registers and the
# macro clock pins behind their gates. The clock gates themselves are tree cells and are left out.
set clock_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master_name [get_property $cell ref_name]
  if {[string match ICG* $master_name] || [[[ord::get_db] findMaster $master_name] isBlock]} {
    continue
  }
  lappend clock_pins $pin
}

# Add every clock pin of every macro, since a register file has a write and a read clock
# The macros' abstracts mark their clock pins as signals, so the pins are found by name.
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      incr macro_pins
    }
  }
}
if {$macro_pins == 0} {
  verdict macro_clock_pins 0 "no macro clock pin among the sinks of clk"
}
foreach corner {slow fast} {
  set earliest ""
  set latest ""
  set insertion 0.0
  set timed 0
  foreach pin $clock_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    incr timed
    set middle [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $middle < $earliest} {
      set earliest $middle
    }
    if {$latest eq "" || $middle > $latest} {
      set latest $middle
    }
    set insertion [expr {max($insertion, $late)}]
  }
  if {$timed == 0} {
    verdict clock_tree_$corner 0 "no register clock pin of clk timed"
    continue
  }
  set skew [expr {$latest - $earliest}]
  verdict clock_skew_$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over %d clock sinks, %d of them macro clock pins (at most %.0f ps), latency %.1f to %.1f ps" \
      $skew $timed $macro_pins $skew_limit $earliest $latest]
  verdict insertion_delay_$corner [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps at the latest sink (at most %.0f ps)" $insertion $insertion_limit]
}

finish
