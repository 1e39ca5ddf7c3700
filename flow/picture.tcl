# Layout pictures

source [file join [file dirname [info script]] config.tcl]

# Read a stage from its DEF
# The place-and-route database does not load here, so the pictures start from the DEF.
set stage place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}
read_flow_lefs
read_def $build_dir/$stage.def
set die [[ord::get_db_block] getDieArea]
set die_area [list 0 0 [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]

# Draw the layout
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Blockages/*" visible false

# Draw a routed stage narrower
# Every wire is drawn there, and at the placement width the file grows past 300 KB.
set image_width 460
if {$stage in {route final}} {
  set image_width 420
}
save_image -area $die_area -width $image_width $build_dir/$stage.png
puts "picture: $build_dir/$stage.png"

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
