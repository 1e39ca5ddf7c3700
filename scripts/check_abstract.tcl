# Abstract readback check

source [file join [file dirname [info script]] .. flow config.tcl]

set view_dir $outline_dir/views
set lef_file $view_dir/$design_name.lef
if {[info exists ::env(CHECK_LEF)]} {
  set lef_file [file normalize $::env(CHECK_LEF)]
}
set pin_order_file $view_dir/pin_order.csv
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set pin_order_file [file normalize $::env(CHECK_PIN_ORDER)]
}
set routed_def $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set routed_def [file normalize $::env(CHECK_DEF)]
}
foreach input [list $lef_file $pin_order_file $routed_def] {
  if {![file exists $input]} {
    puts "check_abstract: FAIL $input is missing"
    exit 1
  }
}

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
}

# Read the abstract into a database with the technology alone
puts "check_abstract: reading $lef_file with the technology LEF"
read_lef $tech_lef
read_lef $lef_file
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master NULL
foreach lib [$db getLibs] {
  set found [$lib findMaster $design_name]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "check_abstract: FAIL no macro $design_name in $lef_file"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# Gather the abstract's pins as {direction use shapes}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_pins([$mterm getName]) [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
}
puts "check_abstract: [array size lef_pins] pins in macro $design_name, [format %.3f [expr {$width / double($dbu)}]] x\
  [format %.3f [expr {$height / double($dbu)}]] um"

# Read the routed design
puts "check_abstract: reading $routed_def"
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $routed_def
set block [ord::get_db_block]
set die_box [$block getDieArea]
set die_x [$die_box xMin]
set die_y [$die_box yMin]
if {[$die_box dx] != $width || [$die_box dy] != $height} {
  problem "size: LEF $width x $height, DEF die [$die_box dx] x [$die_box dy] (database units)"
}

# Gather the DEF's pins in the abstract's coordinates
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  set def_pins([$bterm getName]) [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}
puts "check_abstract: [array size def_pins] pins in the routed design"

# Read the pin order
set channel [open $pin_order_file r]
gets $channel header
if {$header ne "name,direction,edge,layer,x_um,y_um"} {
  puts "check_abstract: FAIL $pin_order_file has the header '$header'"
  exit 1
}
set order_rows {}
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    problem "pin order: malformed line '$line'"
    continue
  }
  lappend order_rows $fields
}
close $channel
puts "check_abstract: [llength $order_rows] ports in [file tail $pin_order_file]"

# Compare the pin names of the three
set order_names [lmap row $order_rows {lindex $row 0}]
foreach name $order_names {
  if {[info exists seen($name)]} {
    problem "$name: listed twice in the pin order"
  }
  set seen($name) 1
}
foreach name [lsort [array names def_pins]] {
  if {![info exists lef_pins($name)]} {
    problem "$name: in the DEF, missing from the LEF"
  }
  if {[lindex $def_pins($name) 1] ni {POWER GROUND} && ![info exists seen($name)]} {
    problem "$name: in the DEF, missing from the pin order"
  }
}
foreach name [lsort [array names lef_pins]] {
  if {![info exists def_pins($name)]} {
    problem "$name: in the LEF, missing from the DEF"
  }
}
foreach name $order_names {
  if {![info exists def_pins($name)]} {
    problem "$name: in the pin order, missing from the DEF"
  }
}

# Find the edge that a shape lies on, by its smallest gap to the die
proc shape_edge {shape} {
  global width height
  lassign $shape layer x0 y0 x1 y1
  set gaps [list north [expr {$height - $y1}] east [expr {$width - $x1}] south $y0 west $x0]
  return [lrange [lsort -integer -stride 2 -index 1 $gaps] 0 1]
}

# Compare every signal pin with the DEF and the pin order
set edge_rank {north 0 east 1 south 2 west 3}
set previous {}
set checked 0
foreach row $order_rows {
  lassign $row name direction edge layer x_um y_um
  if {![info exists lef_pins($name)] || ![info exists def_pins($name)]} {
    continue
  }
  incr checked
  lassign $lef_pins($name) lef_direction lef_use lef_shapes
  lassign $def_pins($name) def_direction def_use def_shapes
  if {[string tolower $lef_direction] ne $direction || [string tolower $def_direction] ne $direction} {
    problem "$name: direction $direction in the pin order, $lef_direction in the LEF, $def_direction in the DEF"
  }
  if {$lef_shapes ne $def_shapes} {
    problem "$name: LEF shapes {$lef_shapes} differ from DEF shapes {$def_shapes}"
  }
  if {[llength $lef_shapes] != 1} {
    problem "$name: [llength $lef_shapes] shapes in the LEF, one expected"
    continue
  }
  set shape [lindex $lef_shapes 0]
  lassign $shape lef_layer x0 y0 x1 y1
  if {$lef_layer ne $layer} {
    problem "$name: layer $layer in the pin order, $lef_layer in the LEF"
  }
  lassign [shape_edge $shape] lef_edge gap
  if {$lef_edge ne $edge} {
    problem "$name: edge $edge in the pin order, $lef_edge in the LEF"
  }
  if {$gap != 0} {
    problem "$name: [format %.3f [expr {$gap / double($dbu)}]] um inside the $lef_edge edge in the LEF"
  }

  # Compare the centre to the nanometre, as the pin order gives it
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x != round($x_um * $dbu) || $y != round($y_um * $dbu)} {
    problem [format "%s: at (%s, %s) in the pin order, (%.3f, %.3f) in the LEF" $name $x_um $y_um \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # Check the order along the edges
  if {[dict exists $edge_rank $edge]} {
    if {$edge in {north south}} {
      set key [list [dict get $edge_rank $edge] $x]
    } else {
      set key [list [dict get $edge_rank $edge] $y]
    }
    if {[llength $previous] && ([lindex $key 0] < [lindex $previous 0] ||
        ([lindex $key 0] == [lindex $previous 0] && [lindex $key 1] < [lindex $previous 1]))} {
      problem "$name: out of order in the pin order"
    }
    set previous $key
  } else {
    problem "$name: unknown edge $edge in the pin order"
  }
}
puts "check_abstract: $checked signal pins compared by direction, shape, layer, edge, position and order"

# Compare the supply pins
# The abstract also carries the grid's straps as pin shapes, so each DEF shape must be one of the LEF's.
set supplies 0
foreach name [lsort [array names def_pins]] {
  lassign $def_pins($name) def_direction def_use def_shapes
  if {$def_use ni {POWER GROUND} || ![info exists lef_pins($name)]} {
    continue
  }
  incr supplies
  lassign $lef_pins($name) lef_direction lef_use lef_shapes
  if {$lef_use ne $def_use} {
    problem "$name: use $lef_use in the LEF, $def_use in the DEF"
  }
  set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  foreach layer_name $lef_layers {
    if {$layer_name ni $power_pin_layers} {
      problem "$name: supply shapes on $layer_name in the LEF, only $power_pin_layers expected"
    }
  }
  set missing 0
  foreach shape $def_shapes {
    if {[lsearch -exact $lef_shapes $shape] < 0} {
      incr missing
    }
  }
  if {$missing} {
    problem "$name: $missing of [llength $def_shapes] DEF shapes missing from the LEF"
  }
  puts "check_abstract: $name has [llength $lef_shapes] shapes on $lef_layers in the LEF, [llength $def_shapes] in the DEF"
}
if {!$supplies} {
  problem "no supply pins in the routed design"
}

# Sum up
if {[llength $problems]} {
  foreach text [lrange $problems 0 19] {
    puts "check_abstract: $text"
  }
  if {[llength $problems] > 20} {
    puts "check_abstract: ... [expr {[llength $problems] - 20}] more"
  }
  puts "check_abstract: FAIL, [llength $problems] mismatches"
  exit 1
}
puts "check_abstract: PASS"
exit 0
