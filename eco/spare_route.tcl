# Detailed routing of the metal-only change

source [file join [file dirname [info script]] config.tcl]

# Read the rewired layout from its DEF
# The router cleans the patches of every net that it loads and lets other wires make way, so every net that the
# change leaves alone is held as a special net with its own shapes, and only the touched nets are routed.
read_flow_lefs
read_def $build_dir/eco_spares.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set channel [open $build_dir/eco_touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel

# Hold every other wire as special shapes
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net "ROUTED"]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        puts "eco: FAIL, [$net getName] has a generated via, which cannot be held"
        exit 1
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] \
        "NONE"
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "NONE"
    }
    incr shapes
  }
  $net setSpecial
  odb::dbWire_destroy $wire
  incr held
}
puts "eco: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# Route the touched nets
# The full routing stage leaves M6 as the lowest layer in the design, so M1 is given again.
global_route -congestion_report_file $report_dir/eco_congestion.rpt
set start [clock seconds]
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Write the routed nets for the splice into the rewired DEF
# The held shapes are dropped first, since the splice takes only the touched nets and some held shapes have no DEF
# form as special wiring.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}
set unrouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted} {
  puts "eco: FAIL, $unrouted touched nets left without wires"
  exit 1
}
write_def $build_dir/eco_routed.def
puts "eco: wrote $build_dir/eco_routed.def"
