# Floorplan and scan check

source [file join [file dirname [info script]] .. flow config.tcl]

set placed_def $build_dir/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set placed_def $::env(CHECK_DEF)
}
set start_def $build_dir/floorplan.def
if {[info exists ::env(CHECK_START_DEF)]} {
  set start_def $::env(CHECK_START_DEF)
}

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
  puts "check_floorplan: $passed passed, $failed failed"
  if {$failed > 0} {
    exit 1
  }
  exit 0
}

# Read the placed design
foreach path [list $placed_def $start_def] {
  if {![file exists $path]} {
    verdict inputs 0 "$path is missing"
    finish
  }
}
read_flow_lefs
read_def $placed_def
puts "check_floorplan: reading $placed_def"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Classify the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
# Find a macro by its instance name
proc macro_named {name} {
  global macros
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Expect a macro for every role
# The A values are held by one macro facing east or by a pair facing each other. Every other role keeps its
# partner across a pin channel.
set partners {
  u_abmp_ram u_tptr_ram u_bden_ram_0 u_bden_ram_1
  u_acc_rf_0_0 u_acc_rf_1_0 u_acc_rf_0_1 u_acc_rf_1_1 u_acc_rf_0_2 u_acc_rf_1_2 u_acc_rf_0_3 u_acc_rf_1_3
}
set east_facing {}
if {[macro_named u_aval_ram] ne ""} {
  lappend east_facing u_aval_ram
} else {
  set partners [concat {u_aval_ram_0 u_aval_ram_1} $partners]
}
set expected_macros [expr {[llength $partners] + [llength $east_facing]}]

# Check the macro masters against the settings
set master_misses {}
set used_masters {}
foreach macro $macros {
  set name [[$macro getMaster] getName]
  lappend used_masters $name
  if {[lsearch -exact $macro_masters $name] < 0} {
    lappend master_misses "[$macro getName] is a $name"
  }
}
foreach name $macro_masters {
  if {[lsearch -exact $used_masters $name] < 0} {
    lappend master_misses "no $name"
  }
}
verdict macro_masters [expr {[llength $macros] == $expected_macros && [llength $master_misses] == 0}] \
  "[llength $macros] macros of $expected_macros expected, masters [lsort -unique $used_masters][expr {[llength $master_misses] ? "; [join $master_misses {; }]" : ""}]"

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

# Check the starting utilization
set start_file [open $start_def r]
set start_names [dict create]
set in_components 0
while {[gets $start_file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_names $name 1
  }
}
close $start_file
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of $inst]}]
}
set start_cell_area 0.0
set placed_cell_area 0.0
foreach inst $cells {
  set area [area_of $inst]
  set placed_cell_area [expr {$placed_cell_area + $area}]
  if {[dict exists $start_names [string map {\\ {}} [$inst getName]]] || [dict exists $start_names [$inst getName]]} {
    set start_cell_area [expr {$start_cell_area + $area}]
  }
}
set start_utilization [expr {($start_cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {($placed_cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($start_utilization - $core_utilization) <= 0.02}] \
  [format "%.1f%% at the start with scan flops (target %.0f%%), %.1f%% after repair" \
  [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $placed_utilization}]]

# Check the outline
set aspect [expr {$die_width / $die_height}]
verdict aspect_ratio [expr {abs($aspect - $die_aspect_ratio) <= 0.01 && $die_width > $die_height}] \
  [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]

# Check that every macro keeps its halo clear
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict macro_halos [expr {[llength $macros] == $expected_macros && $intruders == 0 && $overlaps == 0}] \
  "[llength $macros] macros, $intruders cells inside a $macro_halo um halo, $overlaps overlaps"

# Check that each macro turns its pins to the channel it shares with its partner
# The pins lie on the left edge of every macro master, so R0 faces west and MY faces east.
set facing_misses {}
foreach name $east_facing {
  set macro [macro_named $name]
  if {[$macro getOrient] ne "MY"} {
    lappend facing_misses "$name is [$macro getOrient], pins not east"
  }
}
foreach {west_name east_name} $partners {
  set west [macro_named $west_name]
  set east [macro_named $east_name]
  if {$west eq "" || $east eq ""} {
    lappend facing_misses "$west_name or $east_name missing"
    continue
  }
  if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
    lappend facing_misses "$west_name is not west of $east_name"
  }
  if {[$west getOrient] ne "MY"} {
    lappend facing_misses "$west_name is [$west getOrient], pins not east"
  }
  if {[$east getOrient] ne "R0"} {
    lappend facing_misses "$east_name is [$east getOrient], pins not west"
  }
}
verdict macro_orientation [expr {[llength $facing_misses] == 0}] \
  [expr {[llength $facing_misses] ? [join $facing_misses "; "] : "every pair faces its channel[expr {[llength $east_facing] ? ", $east_facing faces east" : ""}]"}]

# Check that every macro pin sits on the routing grid
# A signal pin must be centred on an M4 track and halfway between two M5 tracks, so that no M5 track crosses it.
set m4_ys [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_xs [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m4_origin [lindex $m4_ys 0]
set m4_pitch [expr {[lindex $m4_ys 1] - $m4_origin}]
set m5_origin [lindex $m5_xs 0]
set m5_pitch [expr {[lindex $m5_xs 1] - $m5_origin}]
set grid_misses {}
set grid_pins 0
foreach macro $macros {
  set off_pins 0
  set example ""
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr grid_pins
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend layers [[$geometry getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    set x_offset [expr {(([$box xMin] + [$box xMax]) / 2 - $m5_origin) % $m5_pitch}]
    set y_offset [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch}]
    if {[lsort -unique $layers] ne "M4" || $x_offset * 2 != $m5_pitch || $y_offset != 0} {
      incr off_pins
      if {$example eq ""} {
        set example [format "%s %.1f nm past an M5 track and %.1f nm past an M4 track" [$mterm getName] \
          [expr {$x_offset * 1000.0 / $dbu}] [expr {$y_offset * 1000.0 / $dbu}]]
      }
    }
  }
  if {$off_pins > 0} {
    lappend grid_misses "[$macro getName] has $off_pins pins off the grid ($example)"
  }
}
verdict macro_pin_grid [expr {[llength $macros] == $expected_macros && $grid_pins > 0 && [llength $grid_misses] == 0}] \
  [expr {[llength $grid_misses] ? "[llength $grid_misses] macros off the grid: [join [lrange $grid_misses 0 3] {; }]" : "$grid_pins signal pins of [llength $macros] macros centred on M4 tracks and halfway between M5 tracks"}]

# Pin position of a port
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return ""
}

proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  if {$y >= [$die yMax] - 1000} {
    return north
  } elseif {$y <= [$die yMin] + 1000} {
    return south
  } elseif {$x <= [$die xMin] + 1000} {
    return west
  } elseif {$x >= [$die xMax] - 1000} {
    return east
  }
  return inside
}

# Check the pin sides by interface
set width_dbu [$die dx]
set interfaces [list \
  a_stream {s_axis_a_*} north 0.0 0.5 \
  b_stream {s_axis_b_*} north 0.5 1.0 \
  c_stream {m_axis_c_*} south [expr {1.0 / 3}] [expr {2.0 / 3}] \
  ring {ring_*} south 0.0 1.0 \
  test {scan_* test_mode} south 0.0 1.0 \
  resets {rst_n ring_rst_n} south 0.0 1.0 \
  clocks {clk ring_clk} south 0.0 1.0 \
  rbus_in {rbus_in*} west 0.0 1.0 \
  rbus_out {rbus_out*} east 0.0 1.0]
foreach {interface patterns edge low high} $interfaces {
  set count 0
  set misses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set place [pin_place $name]
    if {$place eq ""} {
      lappend misses "$name unplaced"
      continue
    }
    lassign $place x y layer
    set side [edge_of $x $y]
    set fraction [expr {double($x) / $width_dbu}]
    if {$side ne $edge || (($edge eq "north" || $edge eq "south") && ($fraction < $low || $fraction > $high))} {
      lappend misses "$name on $side at x [format %.2f [expr {$x / double($dbu)}]]"
    }
  }
  verdict pins_$interface [expr {$count > 0 && [llength $misses] == 0}] \
    [expr {[llength $misses] ? "[llength $misses] of $count misplaced: [join [lrange $misses 0 4] {, }]" : "$count pins on the $edge edge"}]
}

# Check that clk sits at the centre of the south edge
set clock_place [pin_place clk]
set clock_offset [expr {abs([lindex $clock_place 0] - [$die xMax] / 2.0) / $dbu}]
verdict clock_pin [expr {$clock_offset <= 1.0}] [format "clk %.2f um from the centre" $clock_offset]

# Check the reduction-bus bit order
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_origin [lindex [$m6_grid getGridY] 0]
set order_misses {}
set previous -1
for {set bit 0} {$bit < 512} {incr bit} {
  set in_place [pin_place "rbus_in\[$bit\]"]
  set out_place [pin_place "rbus_out\[$bit\]"]
  if {$in_place eq "" || $out_place eq ""} {
    lappend order_misses "bit $bit missing"
    continue
  }
  set y [lindex $in_place 1]
  if {$y != [lindex $out_place 1]} {
    lappend order_misses "bit $bit at y $y and [lindex $out_place 1]"
  }
  if {$y <= $previous} {
    lappend order_misses "bit $bit below bit [expr {$bit - 1}]"
  }
  if {[lindex $in_place 2] ne $pin_layer_horizontal || [lindex $out_place 2] ne $pin_layer_horizontal} {
    lappend order_misses "bit $bit not on $pin_layer_horizontal"
  }
  if {(($y - $m6_origin) / [$m6 getPitch]) % $reserved_track_period == 0} {
    lappend order_misses "bit $bit on a reserved track"
  }
  set previous $y
}
verdict rbus_order [expr {[llength $order_misses] == 0}] \
  [expr {[llength $order_misses] ? [join [lrange $order_misses 0 4] ", "] : "512 bits rise from south to north, same height on both edges, off reserved tracks"}]

# Check the reduction-bus stage strips
set strip_misses {}
set stage_count 0
foreach inst $cells {
  if {![regexp {rbus_stage([12])_q[^\[]*\[([0-9]+)} [$inst getName] -> stage bit]} {
    continue
  }
  incr stage_count
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set target [expr {$stage * $die_width / 3.0}]
  set pin_y [lindex [pin_place "rbus_in\[$bit\]"] 1]
  if {abs($centre - $target) > 3.0} {
    lappend strip_misses "[$inst getName] at x [format %.2f $centre]"
  }
  if {$pin_y < [$box yMin] || $pin_y > [$box yMax]} {
    lappend strip_misses "[$inst getName] not in the row of its bit"
  }
  if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    lappend strip_misses "[$inst getName] not fixed"
  }
}
verdict rbus_strips [expr {$stage_count == 1024 && [llength $strip_misses] == 0}] \
  [expr {[llength $strip_misses] ? [join [lrange $strip_misses 0 4] ", "] : "1024 stage flops fixed at one and two thirds of the width"}]

# Check the scan flops
# The spare flops belong to no chain, so they are left out here.
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  if {[regexp {^SDF[HL]x} $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain_flops $inst
  }
}
verdict scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# Check the scan chains against the chain table of the placed netlist
set scan_table $build_dir/scan_chains_placed.tsv
if {[info exists ::env(CHECK_SCAN_TABLE)]} {
  set scan_table $::env(CHECK_SCAN_TABLE)
}
set chain_flops [dict create]
set chain_domain [dict create]
set table_misses {}
if {![file exists $scan_table]} {
  lappend table_misses "$scan_table is missing"
} else {
  set table_file [open $scan_table r]
  gets $table_file
  while {[gets $table_file line] >= 0} {
    lassign [split $line "\t"] chain position name domain
    if {$position != [llength [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}]]} {
      lappend table_misses "chain $chain position $position out of order"
    }
    dict lappend chain_flops $chain $name
    dict lappend chain_domain $chain $domain
  }
  close $table_file
}
set scan_names [dict create]
foreach inst $scan_flops {
  dict set scan_names [string map {\\ {}} [$inst getName]] $inst
}
set listed [dict create]
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set members [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}]
  lappend lengths [llength $members]
  if {[llength $members] == 0 || [llength $members] >= 800} {
    lappend table_misses "chain $chain holds [llength $members] flops"
  }
  foreach name $members {
    if {[dict exists $listed $name]} {
      lappend table_misses "$name on chains [dict get $listed $name] and $chain"
    } elseif {![dict exists $scan_names $name]} {
      lappend table_misses "$name of chain $chain is no scan flop"
    }
    dict set listed $name $chain
  }
}
if {[dict size $chain_flops] != 17} {
  lappend table_misses "[dict size $chain_flops] chains in the table"
}
if {[dict size $listed] != [llength $scan_flops]} {
  lappend table_misses "[dict size $listed] of [llength $scan_flops] scan flops listed"
}
verdict scan_table [expr {[llength $table_misses] == 0}] \
  [expr {[llength $table_misses] ? [join [lrange $table_misses 0 4] ", "] : "17 chains of [join $lengths { }] flops hold all [llength $scan_flops] scan flops"}]

# Find the clock port behind a clock pin
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Check that no chain mixes clock domains
set domain_misses {}
dict for {chain members} $chain_flops {
  set expected [expr {$chain == 16 ? "ring_clk" : "clk"}]
  foreach name $members domain [dict get $chain_domain $chain] {
    set found [expr {[dict exists $scan_names $name] ? [clock_port_of [[dict get $scan_names $name] findITerm CLK]] : "none"}]
    if {$found ne $expected || $domain ne $expected} {
      lappend domain_misses "$name of chain $chain on $found"
    }
  }
}
set table_whole [expr {[dict size $chain_flops] == 17}]
verdict scan_domains [expr {[llength $domain_misses] == 0 && $table_whole}] \
  [expr {!$table_whole ? "no table of 17 chains" : [llength $domain_misses] ? "[llength $domain_misses] flops off their chain's clock: [join [lrange $domain_misses 0 2] {, }]" : "chains 0 to 15 on clk, chain 16 on ring_clk"}]

# Find the nearest clock gate behind a clock pin, or an empty name on the ungated clock
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Check that every chain takes each clock group in one run
set group_misses {}
set group_crossings 0
dict for {chain members} $chain_flops {
  set entered [dict create]
  set previous ""
  foreach name $members {
    if {![dict exists $scan_names $name]} {
      continue
    }
    set gate [clock_gate_of [[dict get $scan_names $name] findITerm CLK]]
    if {[dict size $entered] && $gate eq $previous} {
      continue
    }
    if {[dict exists $entered $gate]} {
      lappend group_misses "chain $chain enters [expr {$gate eq "" ? "the ungated clock" : $gate}] again at $name"
    } elseif {[dict size $entered]} {
      incr group_crossings
    }
    dict set entered $gate 1
    set previous $gate
  }
}
verdict scan_groups [expr {[llength $group_misses] == 0 && $table_whole}] \
  [expr {!$table_whole ? "no table of 17 chains" : [llength $group_misses] ? "[llength $group_misses] returns to a clock group: [join [lrange $group_misses 0 2] {, }]" : "every chain takes each clock group in one run, $group_crossings links between groups"}]

# Follow a net through buffers and inverters to the next SI pin or scan port
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  for {set step 0} {[llength $queue] && $step < 256} {incr step} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Check that the netlist follows the table from scan_in to scan_out
set stitch_misses {}
for {set chain 0} {$chain < 17 && [dict exists $chain_flops $chain]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set expected [concat [dict get $chain_flops $chain] [list "scan_out\[$chain\]"]]
  set position 0
  foreach name $expected {
    set next [expr {$net eq "NULL" ? {} : [chain_successors $net]}]
    set next_names [lmap item $next {expr {[string match scan_out* $item] ? $item : [string map {\\ {}} [$item getName]]}}]
    if {$next_names ne [list $name]} {
      lappend stitch_misses "chain $chain position $position: [expr {[llength $next_names] ? [join $next_names { and }] : {nothing}}] where the table has $name"
      break
    }
    if {![string match scan_out* $name]} {
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    incr position
  }
}
verdict scan_stitching [expr {[llength $stitch_misses] == 0 && $table_whole}] \
  [expr {!$table_whole ? "no table of 17 chains" : [llength $stitch_misses] ? [join [lrange $stitch_misses 0 2] ", "] : "every chain runs from scan_in through the table's flops to scan_out"}]

# Check that no chain ends on the first stage of a synchronizer
set end_misses {}
dict for {chain members} $chain_flops {
  if {[string match *sync_meta_q* [lindex $members end]]} {
    lappend end_misses "chain $chain ends on [lindex $members end]"
  }
}
verdict scan_ends [expr {[llength $end_misses] == 0 && $table_whole}] \
  [expr {!$table_whole ? "no table of 17 chains" : [llength $end_misses] ? [join $end_misses ", "] : "no chain ends on a synchronizer's first stage"}]

# Check the routing layers
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] signal_low signal_high
lassign [split $clock_layers -] clock_low clock_high
set layer_misses {}
if {[layer_number $signal_high] > [layer_number M7] || [layer_number $clock_high] > [layer_number M7]} {
  lappend layer_misses "signal layers $signal_layers, clock layers $clock_layers"
}
foreach layer $power_pin_layers {
  if {[lsearch {M8 M9} $layer] < 0} {
    lappend layer_misses "power pins on $layer"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        if {$level < [layer_number M8]} {
          lappend layer_misses "[$bterm getName] pin on [[$box getTechLayer] getName]"
        }
      } elseif {$level > [layer_number M7]} {
        lappend layer_misses "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  foreach {layer_name} [lsort -unique [regexp -all -inline {M[0-9]} [$wire getShapes]]] {
    if {[layer_number $layer_name] > [layer_number M7]} {
      lappend layer_misses "[$net getName] routed on $layer_name"
    }
  }
}
verdict routing_layers [expr {[llength $layer_misses] == 0}] \
  [expr {[llength $layer_misses] ? [join [lrange $layer_misses 0 4] ", "] : "signals $signal_layers, clock $clock_layers, supply pins on [join $power_pin_layers { and }], $routed_nets routed signal nets checked"}]

# Check the reserved tracks
set obstruction_count [dict create M6 0 M7 0]
foreach obstruction [$block getObstructions] {
  set layer_name [[[$obstruction getBBox] getTechLayer] getName]
  if {[dict exists $obstruction_count $layer_name]} {
    dict incr obstruction_count $layer_name
  }
}
set track_misses {}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set track_count [llength [$grid getGridY]]
  } else {
    set track_count [llength [$grid getGridX]]
  }
  set expected [expr {($track_count + $reserved_track_period - 1) / $reserved_track_period}]
  if {[dict get $obstruction_count $layer_name] != $expected} {
    lappend track_misses "$layer_name has [dict get $obstruction_count $layer_name] blocked of $expected"
  }
}
verdict reserved_tracks [expr {[llength $track_misses] == 0}] \
  [expr {[llength $track_misses] ? [join $track_misses ", "] : "every fourth track of [join $reserved_layers { and }] blocked across the die"}]

# Check the padding of cells with five or more signal pins
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [signal_pin_count [$inst getMaster]] [$inst getName]]
}
set tight 0
dict for {row_y members} $by_row {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    if {$previous ne ""} {
      lassign $previous left right pins
      lassign $member next_left next_right next_pins
      set needed 0
      if {$pins >= $padding_min_signal_pins} {
        incr needed $padding_sites
      }
      if {$next_pins >= $padding_min_signal_pins} {
        incr needed $padding_sites
      }
      set needed [expr {min($needed, $padding_sites)}]
      if {$next_left - $right < $needed * $site_width} {
        incr tight
        if {$tight <= 3} {
          puts "  [lindex $member 3] abuts [lindex $previous 3]"
        }
      }
    }
    set previous $member
  }
}
verdict cell_padding [expr {$tight == 0}] "$tight pairs of neighbours closer than $padding_sites site beside a cell with $padding_min_signal_pins or more signal pins"

finish
