# Layout pictures

source [file join [file dirname [info script]] config.tcl]

# Read a stage from its DEF
# The place-and-route database does not load here, so the pictures start from the DEF. The labelled layout and
# supply pictures read the final DEF unless FLOW_PICTURE_DEF names another.
set stage place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}
set def_file $build_dir/$stage.def
if {$stage in {layout supply}} {
  set def_file $build_dir/final.def
}
if {[info exists ::env(FLOW_PICTURE_DEF)]} {
  set def_file [file normalize $::env(FLOW_PICTURE_DEF)]
}
set picture_file $build_dir/$stage.png
if {[info exists ::env(FLOW_PICTURE_FILE)]} {
  set picture_file [file normalize $::env(FLOW_PICTURE_FILE)]
}
read_flow_lefs
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1e3}]
set die_height [expr {[$die yMax] / 1e3}]
set die_area [list 0 0 $die_width $die_height]

# Draw the layout
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Blockages/*" visible false

# Draw a routed stage narrower
# Every wire is drawn there, and at the placement width the file grows past 300 KB.
set image_width 460
set image_area $die_area
if {$stage in {route final}} {
  set image_width 420
}

# Leave room for the die rulers below and left
# A ruler's text lies above a horizontal ruler and left of a vertical one.
if {$stage in {layout supply}} {
  set image_width 860
  set image_area [list -10 -9 [expr {$die_width + 2}] [expr {$die_height + 2}]]
  set pixel [expr {([lindex $image_area 2] - [lindex $image_area 0]) / $image_width}]
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Rulers" color white
  gui::add_ruler 0 -6 $die_width -6 "die width (um)" "" 0
  gui::add_ruler -4 0 -4 $die_height "die height (um)" "" 0
}

# Dim the signal layers
# Horizontal layers are drawn in dark blues and vertical ones in dark browns, so that white labels stay legible
# over them.
if {$stage eq "layout"} {
  gui::set_display_controls "Layers/M1" visible false
  foreach {layer color} {M2 #30446a M4 #344c74 M6 #38547e M3 #604c38 M5 #6a543c M7 #745c40} {
    gui::set_display_controls "Layers/$layer" color $color
  }
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# Show only the supply pins
if {$stage eq "supply"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $power_pin_layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Write a label over a dark halo one pixel wide
proc add_halo_label {x y text pixel} {
  foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
    add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] -color black -size 12 $text
  }
  add_label -position [list $x $y] -color white -size 12 $text
}

# Label a row of macros of one role at the centre between its first and last macro
proc add_row_label {row pixel} {
  lassign [lindex $row 0] role y first_x
  set last_x [lindex [lindex $row end] 2]
  add_halo_label [expr {($first_x + $last_x) / 2}] $y $role $pixel
}

# Fill and label each macro by its role
# The role comes from the wrapper's instance name, so a macro that matches no pattern stops the picture. The
# last column is the highlight group, which sets the fill colour.
set macro_roles {
  u_aval_ram*.u_macro            "A values"      2
  u_abmp_ram.u_macro             "A bitmaps"     1
  u_tptr_ram.u_macro             "Tile pointers" 4
  u_bden_ram_*.u_macro           "Dense B"       0
  u_acc_ctrl.u_acc_rf_*.u_macro  "Accumulators"  3
}
if {$stage in {layout supply}} {
  set macro_count 0
  set labels {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set role ""
    foreach {pattern text group} $macro_roles {
      if {[string match $pattern $name]} {
        set role $text
        break
      }
    }
    if {$role eq ""} {
      error "picture: macro $name has no role"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
    set y [expr {([$box yMin] + [$box yMax]) / 2e3}]
    if {$stage eq "layout"} {
      gui::highlight_inst $name $group
    }
    lappend labels [list $role $y $x]
    incr macro_count
  }
  if {$macro_count == 0} {
    error "picture: no macro in $def_file"
  }
  # Macros of one role side by side at one height, closer than their label is wide, share one label at the centre
  # of the row, so that labels do not overlap. The width allows 7 pixels a character of the 12-point font.
  set row {}
  foreach label [lsort -index 0 [lsort -index 1 -real [lsort -index 2 -real $labels]]] {
    lassign $label role y x
    set width [expr {7 * [string length $role] * $pixel}]
    if {[llength $row] > 0} {
      lassign [lindex $row end] last_role last_y last_x
      if {$role ne $last_role || abs($y - $last_y) > $pixel || $x - $last_x > $width} {
        add_row_label $row $pixel
        set row {}
      }
    }
    lappend row $label
  }
  add_row_label $row $pixel
  puts "picture: $macro_count macros labelled"
}

# Name the standard cells at the die centre, in the lane channel between the accumulator banks
if {$stage eq "layout"} {
  add_halo_label [expr {$die_width / 2}] [expr {$die_height / 2}] "Standard cells" $pixel
}

save_image -area $image_area -width $image_width $picture_file

# Cut the palette of a labelled picture to 64 colours
# The shades of overlapping wires push the full-colour file past 500 KB, and 64 colours keep it near 130 KB. The
# time stamp is left out, so that the same DEF always gives the same committed file.
if {$stage in {layout supply}} {
  exec magick $picture_file -strip -define png:exclude-chunks=date,time -colors 64 +dither PNG8:$picture_file
}
puts "picture: $picture_file"

# Draw the congestion map
if {$stage eq "place"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion -congestion_iterations 20
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $die_area -width 400 $build_dir/congestion.png
  puts "picture: $build_dir/congestion.png"
}
