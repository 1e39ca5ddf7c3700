# Manufacturability rule check

source [file join [file dirname [info script]] .. flow config.tcl]

set routed_def $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set routed_def $::env(CHECK_DEF)
}
set rule_report_dir $report_dir
if {[info exists ::env(CHECK_REPORT_DIR)]} {
  set rule_report_dir $::env(CHECK_REPORT_DIR)
  file mkdir $rule_report_dir
}

# Wire below M6 passes as a jog up to this length, or as the way into a pin this close to it
set jog_length 1.0
set pin_access_reach 3.0

set total_violations 0
proc rule_result {rule count lines summary} {
  global rule_report_dir total_violations routed_def
  set file_name $rule_report_dir/rule_$rule.rpt
  set channel [open $file_name w]
  puts $channel "rule $rule on $routed_def"
  puts $channel "$summary"
  puts $channel "violations: $count"
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "check_rules: $rule: $count violations, $summary (report $file_name)"
  incr total_violations $count
}

# Read the routed design
if {![file exists $routed_def]} {
  puts "check_rules: $routed_def is missing"
  exit 1
}
read_flow_lefs
read_def $routed_def
puts "check_rules: reading $routed_def"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the shapes of a via placed at x y as {layer xmin ymin xmax ymax}
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# Via of a wire shape, technology or block
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Collect every metal shape of a net's routing as {layer xmin ymin xmax ymax kind}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [shape_via $shape]
        set bbox [$via getBBox]
        set x [expr {[$shape xMin] - [$bbox xMin]}]
        set y [expr {[$shape yMin] - [$bbox yMin]}]
        foreach item [via_shapes $via $x $y] {
          lappend shapes [concat $item via]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach item [via_shapes $via $x $y] {
          lappend shapes [concat $item via]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

# Find the reserved tracks
# Every fourth track from the first is reserved, as the floorplan blocked them. A shape is on a reserved track
# where it overlaps the track's wire, its centre line plus half the layer width on either side.
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set track_axis($layer_name) y
  } else {
    set positions [$grid getGridX]
    set track_axis($layer_name) x
  }
  set reserved {}
  for {set index 0} {$index < [llength $positions]} {incr index $reserved_track_period} {
    lappend reserved [lindex $positions $index]
  }
  set reserved_tracks($layer_name) $reserved
  set track_half_width($layer_name) [expr {[$layer getWidth] / 2}]
  puts "check_rules: $layer_name has [llength $reserved] reserved of [llength $positions] tracks"
}

# First reserved track that a span overlaps, or an empty string
proc reserved_track_hit {layer_name low high} {
  global reserved_tracks track_half_width
  set tracks $reserved_tracks($layer_name)
  set half $track_half_width($layer_name)
  set first 0
  set last [expr {[llength $tracks] - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $tracks $middle] + $half <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  set track [lindex $tracks $first]
  if {$track - $half < $high && $track + $half > $low} {
    return $track
  }
  return ""
}

# Check the shape against the reserved tracks
proc check_track_shape {owner layer_name x0 y0 x1 y1 kind} {
  global track_axis track_hits dbu
  if {![info exists track_axis($layer_name)]} {
    return
  }
  if {$track_axis($layer_name) eq "y"} {
    set track [reserved_track_hit $layer_name $y0 $y1]
  } else {
    set track [reserved_track_hit $layer_name $x0 $x1]
  }
  if {$track ne ""} {
    lappend track_hits [format "%s %s on %s track at %s %.3f, shape %.3f %.3f %.3f %.3f" $owner $kind $layer_name \
      $track_axis($layer_name) [expr {$track / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# Rule 1: nothing on the reserved tracks
puts "check_rules: checking wires, vias and pins against the reserved tracks"
set track_hits {}
set net_count 0
foreach net [$block getNets] {
  incr net_count
  foreach item [net_shapes $net] {
    lassign $item layer_name x0 y0 x1 y1 kind
    check_track_shape "net [$net getName]" $layer_name $x0 $y0 $x1 $y1 $kind
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_track_shape "pin [$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin
    }
  }
}
rule_result reserved_tracks [llength $track_hits] $track_hits \
  "$net_count nets and [llength [$block getBTerms]] pins checked against every fourth track of [join $reserved_layers { and }]"

# Clock gates that drive a macro clock pin
# The clock-tree stage finds the macro clock gates the same way, as the drivers of the macro clock pins, and
# counts them as tree cells.
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend gates [[$driver getInst] getName]
      }
    }
  }
  return $gates
}

# Walk a clock network from its port
# A trunk net is one that only tree cells load, from the root to the leaf buffers, by the definition of the
# clock-tree stage that gives the trunks their rule: the tree cells are the buffers and the macro clock gates. Any
# other load, a register, a macro or another clock gate, makes the net a leaf. The walk passes every clock gate,
# so that the trunks behind the gates count too.
proc trunk_nets {port_name tree_gates} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set queue [list [$bterm getNet]]
  set trunks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match ICG* $master_name]} {
        if {[lsearch -exact $tree_gates [$inst getName]] < 0} {
          set trunk 0
        }
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Pin centres of a net as {x y} pairs
proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Distance from a point to the nearest of some points, in database units
proc nearest_distance {x y points} {
  set nearest ""
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Rule 2: clock trunks on M6 and M7
# A wire below M6 passes only as a short jog between two vias, or as the way into a pin, with both of its ends
# within reach of a pin of the net.
puts "check_rules: checking the clock trunks"
set trunk_layers [split $clock_trunk_layers -]
set access_reach [expr {round($pin_access_reach * $dbu)}]
set jog_limit [expr {round($jog_length * $dbu)}]
set trunk_misses {}
set trunk_count 0
set trunk_length 0
set access_length 0
set tree_gates [macro_clock_gates]
set gate_trunk_count 0
set gates_on_trunks 0
set checked_nets {}
foreach port {clk ring_clk} {
  foreach net [trunk_nets $port $tree_gates] {
    incr trunk_count
    lappend checked_nets $net
    set carries_gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $tree_gates [[$iterm getInst] getName]] >= 0} {
        incr gates_on_trunks
        set carries_gate 1
      }
    }
    incr gate_trunk_count $carries_gate
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_ndr} {
      lappend trunk_misses "net [$net getName] lacks the rule $clock_trunk_ndr"
    }
    if {[$net getWire] eq "NULL"} {
      lappend trunk_misses "net [$net getName] is not routed"
      continue
    }
    set pins [net_pin_points $net]
    foreach item [net_shapes $net] {
      lassign $item layer_name x0 y0 x1 y1 kind
      if {$kind ne "wire"} {
        continue
      }
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {[lsearch $trunk_layers $layer_name] >= 0} {
        incr trunk_length $length
        continue
      }
      set reach [expr {max([nearest_distance $x0 $y0 $pins], [nearest_distance $x1 $y1 $pins])}]
      if {$length > $jog_limit && $reach > $access_reach} {
        lappend trunk_misses [format "net %s has %.3f um on %s at %.3f %.3f %.3f %.3f, %.3f um from its nearest pin" \
          [$net getName] [expr {$length / double($dbu)}] $layer_name [expr {$x0 / double($dbu)}] \
          [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$reach / double($dbu)}]]
      } else {
        incr access_length $length
      }
    }
  }
}
if {$trunk_count == 0} {
  lappend trunk_misses "no clock trunk found"
}
if {[llength $tree_gates] == 0} {
  lappend trunk_misses "no macro clock gate found"
}

# The routing stages route the nets on the trunk rule as trunks, so each of them must be a trunk of the walk
set rule_count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_ndr} {
    continue
  }
  incr rule_count
  if {[lsearch -exact $checked_nets $net] < 0} {
    lappend trunk_misses "net [$net getName] has the rule $clock_trunk_ndr but is not a clock trunk"
  }
}
rule_result clock_trunks [llength $trunk_misses] $trunk_misses [format \
  "%d trunk nets (%d of the %d macro clock gates hang on %d of them; %d nets on the rule %s) with %.1f um on %s, %.1f um below it in jogs up to %.1f um or within %.1f um of their pins" \
  $trunk_count $gates_on_trunks [llength $tree_gates] $gate_trunk_count $rule_count $clock_trunk_ndr [expr {$trunk_length / double($dbu)}] \
  $clock_trunk_layers [expr {$access_length / double($dbu)}] $jog_length $pin_access_reach]

# Rule 3: one free site beside every cell with five or more signal pins
# Every cell in the rows is a neighbour, the taps and end caps too. Filler and decap cells do not count, because
# they only fill the free sites.
puts "check_rules: checking the padding"
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
set padded_count 0
set neighbour_types {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {!([string match CORE* $type] || [string match ENDCAP* $type]) || $type eq "CORE_SPACER" ||
      [lsearch $filler_masters [$master getName]] >= 0} {
    continue
  }
  dict incr neighbour_types $type
  set pins [signal_pin_count $master]
  if {$pins >= $padding_min_signal_pins} {
    incr padded_count
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $pins [$inst getName]]
}
set padding_misses {}
dict for {row_y members} $by_row {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    if {$previous ne ""} {
      lassign $previous left right pins name
      lassign $member next_left next_right next_pins next_name
      if {($pins >= $padding_min_signal_pins || $next_pins >= $padding_min_signal_pins) &&
          $next_left - $right < $padding_sites * $site_width} {
        lappend padding_misses [format "%s and %s are %.3f um apart in the row at y %.3f" $name $next_name \
          [expr {($next_left - $right) / double($dbu)}] [expr {$row_y / double($dbu)}]]
      }
    }
    set previous $member
  }
}
set type_counts [join [lmap {type count} $neighbour_types {format "%d %s" $count $type}] ", "]
if {![dict exists $neighbour_types CORE_WELLTAP]} {
  lappend padding_misses "no tap or end cap found"
}
rule_result cell_padding [llength $padding_misses] $padding_misses \
  "$padded_count cells with $padding_min_signal_pins or more signal pins need $padding_sites free site on each side, among neighbours of type $type_counts"

# Sum up
puts "check_rules: $total_violations violations in all"
if {$total_violations > 0} {
  exit 1
}
exit 0
