# Metal-only change on the spare cells

source [file join [file dirname [info script]] config.tcl]

if {![info exists ::env(ECO_GATES)] || ![file exists $::env(ECO_GATES)]} {
  puts "eco: ECO_GATES must name the spare-cell netlist of the change"
  exit 1
}
set gates_file $::env(ECO_GATES)

# Read the start layout in both modes at both corners
read_stage_scenes $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set cells_before [llength [$block getInsts]]
puts "eco: $cells_before cells in $start_db"

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

# Find a start cell by its netlist name
# The database keeps the escape of brackets that are part of a flattened name.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Read the netlist of the change
set gates {}
set rewires {}
set channel [open $gates_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    gate - flop {
      set pins [dict create]
      set options [dict create]
      foreach field [lrange $fields 3 end] {
        set split [string first = $field]
        set key [string range $field 0 [expr {$split - 1}]]
        set value [string range $field [expr {$split + 1}] end]
        if {$key in {anchor register}} {
          dict set options $key $value
        } else {
          dict set pins $key $value
        }
      }
      lappend gates [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] $pins $options]
    }
    rewire {
      lappend rewires [lrange $fields 1 2]
    }
    default {
      fail "unknown line in $gates_file: $line"
    }
  }
}
close $channel
puts "eco: [llength $gates] spare cells and [llength $rewires] rewired pins in $gates_file"

# Find the nets of the start layout
set new_nets [dict create]
proc start_net {reference} {
  global block
  set kind [string range $reference 0 [expr {[string first : $reference] - 1}]]
  set name [string trimleft [string range $reference [expr {[string first : $reference] + 1}] end] "\\"]
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name"
      }
      return $net
    }
    pin {
      set split [string last / $name]
      set iterm [[find_inst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net on $name"
      }
      return [$iterm getNet]
    }
  }
  return ""
}

# Place each cell of the change at the pins that it joins
# A cell's anchor is the middle of the drivers of its start-layout inputs and of the pins that its output takes
# over. Cells that join only new nets take the middle of the cells that they share a net with, and a cell given
# an anchor in the netlist of the change stands by that start cell.
set anchors [dict create]
set net_points [dict create]
foreach gate $gates {
  lassign $gate kind name type pins options
  set points {}
  dict for {pin reference} $pins {
    set net [start_net $reference]
    if {$net ne ""} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [inst_center [$driver getInst]]
      }
    }
  }
  if {[dict exists $options anchor]} {
    set points [list [inst_center [find_inst [dict get $options anchor]]]]
  }
  foreach rewire $rewires {
    lassign $rewire pin_name reference
    if {$reference in [dict values $pins]} {
      lappend points [inst_center [find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
    }
  }
  dict set anchors $name $points
}
proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set places [dict create]
for {set round 0} {$round < [llength $gates]} {incr round} {
  foreach gate $gates {
    lassign $gate kind name type pins options
    set points [dict get $anchors $name]
    if {[dict exists $options anchor]} {
      dict set places $name [lindex $points 0]
      continue
    }
    foreach other $gates {
      set other_name [lindex $other 1]
      if {$other_name eq $name || ![dict exists $places $other_name]} {
        continue
      }
      foreach reference [dict values $pins] {
        if {[string match new:* $reference] && $reference in [dict values [lindex $other 3]]} {
          lappend points [dict get $places $other_name]
        }
      }
    }
    if {[llength $points]} {
      dict set places $name [middle $points]
    }
  }
}

# Take the nearest free spare of each type
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_(\\w+)_(\\d+)\$" [$inst getName] -> group type index]} {
    dict lappend spares $type $inst
  }
}
set used [dict create]
set chosen [dict create]
foreach gate $gates {
  lassign $gate kind name type pins options
  if {![dict exists $places $name]} {
    fail "$name joins no net of the start layout"
  }
  set anchor [dict get $places $name]
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $type] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set spare_distance [distance $anchor [inst_center $inst]]
    if {$best eq "" || $spare_distance < $best_distance} {
      set best $inst
      set best_distance $spare_distance
    }
  }
  if {$best eq ""} {
    fail "no free spare of type $type for $name"
  }
  dict set used [$best getName] $name
  dict set chosen $name $best
  puts "eco: $name ($type) on [$best getName], [um $best_distance] um from its anchor at\
    ([um [lindex $anchor 0]], [um [lindex $anchor 1]])"
}

# Open the global routes for the change
global_route -start_incremental

# Connect the spare pins
# An input leaves its group's tie net, and an output gets the new net that it drives. Every net whose pins change
# is routed again.
set touched [dict create]
proc touch {net} {
  global touched
  $net setDoNotTouch 0
  dict set touched [$net getName] $net
}
proc change_net {reference} {
  global block new_nets eco_prefix
  if {[string match new:* $reference]} {
    set name [string range $reference 4 end]
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block ${eco_prefix}$name]
    }
    return [dict get $new_nets $name]
  }
  return [start_net $reference]
}
set used_rows {}
foreach gate $gates {
  lassign $gate kind name type pins options
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    set net [change_net $reference]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
    lappend used_rows [list [$inst getName] $pin [$net getName]]
  }
}
foreach rewire $rewires {
  lassign $rewire pin_name reference
  set split [string last / $pin_name]
  set iterm [[find_inst [string range $pin_name 0 [expr {$split - 1}]]] findITerm [string range $pin_name [expr {$split + 1}] end]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [change_net $reference]
  $iterm connect $net
  touch $net
  puts "eco: $pin_name moved to [$net getName]"
}

# Clock each spare flop from its nearest register on a leaf of the clk tree, and stitch it into that register's chain
set chain_rows {}
set channel [open $start_scan_table]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $channel
foreach gate $gates {
  lassign $gate kind name type pins options
  if {$kind ne "flop"} {
    continue
  }
  set inst [dict get $chosen $name]
  set center [inst_center $inst]
  set neighbour ""
  set neighbour_distance 0
  foreach row $chain_rows {
    if {[lindex $row 3] ne "clk"} {
      continue
    }
    set candidate [$block findInst [lindex $row 2]]
    if {$candidate eq "NULL"} {
      fail "scan register [lindex $row 2] is not in the start layout"
    }
    set clock [[$candidate findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_clk$} [$clock getName]]} {
      continue
    }
    set candidate_distance [distance $center [inst_center $candidate]]
    if {$neighbour eq "" || $candidate_distance < $neighbour_distance} {
      set neighbour $candidate
      set neighbour_name [lindex $row 2]
      set neighbour_distance $candidate_distance
    }
  }
  if {$neighbour eq ""} {
    fail "no register on a clk leaf for $name"
  }
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [[$neighbour findITerm $pin] getNet]
    $iterm connect $net
    touch $net
    lappend used_rows [list [$inst getName] $pin [$net getName]]
  }
  set index [lsearch -exact -index 2 $chain_rows $neighbour_name]
  set chain [lindex $chain_rows $index 0]
  set next [lindex $chain_rows [expr {$index + 1}]]
  if {$next ne "" && [lindex $next 0] == $chain} {
    set next_pin [[find_inst [lindex $next 2]] findITerm SI]
  } else {
    set next_pin [[find_inst scan_out_buffer_$chain] findITerm A]
  }
  set link [$next_pin getNet]
  set scan_in [$inst findITerm SI]
  touch [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $link
  $next_pin disconnect
  $next_pin connect [[$inst findITerm QN] getNet]
  touch $link
  lappend used_rows [list [$inst getName] SI [$link getName]]
  lassign [$inst getLocation] x y
  set chain_rows [linsert $chain_rows [expr {$index + 1}] [list $chain 0 [$inst getName] clk \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]]
  puts "eco: $name on [$inst getName], clocked by [[[$inst findITerm CLK] getNet] getName] and stitched into chain\
    $chain after $neighbour_name, [um $neighbour_distance] um away"
}

# Write the chains with their new positions
set channel [open $build_dir/scan_chains.tsv w]
puts $channel $header
set position 0
set previous ""
foreach row $chain_rows {
  if {[lindex $row 0] ne $previous} {
    set position 0
    set previous [lindex $row 0]
  }
  puts $channel [join [lreplace $row 1 1 $position] "\t"]
  incr position
}
close $channel

# Write the register inputs that the change rebuilt
set channel [open $build_dir/eco_sinks.tsv w]
foreach rewire $rewires {
  set pin_name [lindex $rewire 0]
  set split [string last / $pin_name]
  puts $channel "sink\t[[find_inst [string range $pin_name 0 [expr {$split - 1}]]] getName]\t[string range $pin_name [expr {$split + 1}] end]"
}
foreach gate $gates {
  if {[lindex $gate 0] eq "flop"} {
    puts $channel "sink\t[[dict get $chosen [lindex $gate 1]] getName]\tD"
  }
}
close $channel

# Write the RTL register that each spare flop holds, for the equivalence check
set channel [open $build_dir/eco_registers.tsv w]
foreach gate $gates {
  lassign $gate kind name type pins options
  if {$kind eq "flop"} {
    if {![dict exists $options register]} {
      fail "flop $name names no RTL register"
    }
    puts $channel "[[dict get $chosen $name] getName] [dict get $options register]"
  }
}
close $channel

# Write the used spares and their pins
set channel [open $build_dir/eco_spares_used.tsv w]
puts $channel "instance\tpin\tnet"
foreach row $used_rows {
  puts $channel [join $row "\t"]
}
close $channel

# Check that no cell came or went
if {[llength [$block getInsts]] != $cells_before} {
  fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Take up the wires of every touched net and route them again globally
set channel [open $build_dir/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
set taken 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt} message]} {
  fail "global route failed: $message"
}
puts "eco: [dict size $touched] nets touched, $taken routed nets taken up, [dict size $new_nets] new nets"

# Time the change on the global routes
estimate_parasitics -global_routing
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts "eco: global route, [timing_summary $scene]"
}
set spare_pins {}
dict for {name inst} $chosen {
  lappend spare_pins [$inst getName]
}
report_checks -path_delay max -scene slow_func -through [get_cells $spare_pins] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $report_dir/eco_spare_paths.rpt
report_checks -path_delay min -scene fast_func -through [get_cells $spare_pins] -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report_dir/eco_spare_paths.rpt

write_db $spares_db
write_def $build_dir/eco_spares.def
puts "eco: saved $spares_db and eco_spares.def"
