# Changed logic into the start layout

source [file join [file dirname [info script]] config.tcl]

# Read the start layout
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: [dict size $start_masters] cells in $start_db"

# Read the plan
set plan_registers {}
set plan_cells {}
set plan_pins {}
set plan_sinks {}
set plan_anchors [dict create]
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register { lappend plan_registers [lrange $fields 1 end] }
    cell { lappend plan_cells [lrange $fields 1 end] }
    pin { lappend plan_pins [lrange $fields 1 end] }
    sink { lappend plan_sinks [lrange $fields 1 end] }
    anchor { dict set plan_anchors [lindex $fields 1] [lrange $fields 2 end] }
    default {
      puts "eco: unknown plan line: $line"
      exit 1
    }
  }
}
close $channel
puts "eco: plan with [llength $plan_registers] new registers, [llength $plan_cells] cone cells,\
  [llength $plan_sinks] register inputs"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: no instance $name"
    exit 1
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "eco: no master $name"
    exit 1
  }
  return $master
}

# Write a netlist name as the database holds it
# The database keeps the escape of brackets that are part of a flattened name, so that no reader of the DEF takes
# them for a bus index.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take out the fill and keep each filler's place
# Every free site is filled in the start layout. The fillers that the new cells do not cover are put back under
# their own names, so that only the sites of the change see new fill.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fillers taken out"

# Create the new registers as scan flops beside a register on the same clock leaf
set new_cells {}
set touched_nets [dict create]
foreach entry $plan_registers {
  lassign $entry name synth_master sibling_name
  set master_name [scan_twin $synth_master]
  if {$master_name eq ""} {
    puts "eco: no scan twin for $synth_master"
    exit 1
  }
  set sibling [find_inst $sibling_name]
  set inst [odb::dbInst_create $block [find_master $master_name] [db_name $name]]
  lappend new_cells $inst
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] 1
  }
  set output [odb::dbNet_create $block ${eco_prefix}[string map {$ _ [ _ ] _ . _} $name]_qn]
  [$inst findITerm QN] connect $output
  lassign [inst_center $sibling] x y
  $inst setLocation $x $y
  puts "eco: register $name ($master_name) on the clock net [[[$sibling findITerm CLK] getNet] getName]"
}

# Create the cone cells and their nets
set cone_nets [dict create]
proc plan_net {kind name pin} {
  global cone_nets block eco_prefix
  switch -- $kind {
    new {
      if {![dict exists $cone_nets $name]} {
        dict set cone_nets $name [odb::dbNet_create $block ${eco_prefix}[string range $name 4 end]]
      }
      return [dict get $cone_nets $name]
    }
    inst {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        puts "eco: $name/$pin drives no net"
        exit 1
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        puts "eco: no port $name"
        exit 1
      }
      return [port_buffer_net [$bterm getNet]]
    }
  }
  puts "eco: unknown net kind $kind"
  exit 1
}

# Take an input port behind its port buffer
# Every input port drives one buffer in the start layout, and new logic joins the buffer's output like the rest.
proc port_buffer_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    puts "eco: port net [$net getName] has [llength $loads] loads, not one port buffer"
    exit 1
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  puts "eco: [$buffer getName] on port net [$net getName] has no output"
  exit 1
}

foreach entry $plan_cells {
  lassign $entry cell master_name source
  set inst [odb::dbInst_create $block [find_master $master_name] ${eco_prefix}[string range $cell 4 end]]
  lappend new_cells $inst
  dict set cell_insts $cell $inst
}
foreach entry $plan_pins {
  lassign $entry cell pin kind name ref_pin
  if {$kind eq "none"} {
    continue
  }
  set net [plan_net $kind $name $ref_pin]
  [[dict get $cell_insts $cell] findITerm $pin] connect $net
  dict set touched_nets [$net getName] 1
}

# Move each register input onto its new cone
set old_nets {}
foreach entry $plan_sinks {
  lassign $entry name pin kind net_name ref_pin
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old_net getName]
  }
  set net [plan_net $kind $net_name $ref_pin]
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# Sweep the logic that drives nothing now
# A cell goes when none of its outputs has a load; registers, macros, clock gates and ports stay.
proc net_has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_has_load $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[net_has_load $pin_net]} {
        set live 1
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live} {
    continue
  }
  lappend removed [list [$inst getName] [$master getName]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    dict set touched_nets [$input getName] 1
    lappend pending [$input getName]
  }
}
puts "eco: [llength $removed] cells swept"

# Stitch each new register into the chain of its clock neighbour, right after it
set chain_rows {}
set channel [open $start_scan_table]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $channel
foreach entry $plan_registers {
  lassign $entry name synth_master sibling_name
  set index [lsearch -exact -index 2 $chain_rows $sibling_name]
  if {$index < 0} {
    puts "eco: $sibling_name is in no scan chain"
    exit 1
  }
  set chain [lindex $chain_rows $index 0]
  set next [lindex $chain_rows [expr {$index + 1}]]
  if {$next ne "" && [lindex $next 0] == $chain} {
    set next_pin [[find_inst [lindex $next 2]] findITerm SI]
  } else {
    set next_pin [[find_inst scan_out_buffer_$chain] findITerm A]
  }
  set inst [find_inst $name]
  set link [$next_pin getNet]
  $next_pin disconnect
  [$inst findITerm SI] connect $link
  $next_pin connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$link getName] 1
  lassign [$inst getLocation] x y
  set chain_rows [linsert $chain_rows [expr {$index + 1}] [list $chain 0 $name [lindex $chain_rows $index 3] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]]
  puts "eco: $name stitched into chain $chain after $sibling_name"
}

# Write the chains with their new positions
set channel [open $build_dir/scan_chains.tsv w]
puts $channel $header
set previous_chain ""
foreach row $chain_rows {
  lassign $row chain position name domain x y
  if {$chain ne $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  puts $channel [join [list $chain $position $name $domain $x $y] "\t"]
  incr position
}
close $channel

# Put each cone cell at the mean of the registers it feeds and the leaves it reads
foreach entry $plan_cells {
  set cell [lindex $entry 0]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach anchor [dict get $plan_anchors $cell] {
    lassign [inst_center [find_inst $anchor]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    puts "eco: $cell has no anchor"
    exit 1
  }
  [dict get $cell_insts $cell] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Legalize the new cells only
apply_cell_padding
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Connect the supplies of the new cells
global_connect

# Record what changed
set channel [open $changes_file w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $channel [format "added\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $removed {
  puts $channel "removed\t[join $entry "\t"]"
}
close $channel
set channel [open $build_dir/eco_fillers.tsv w]
foreach filler $fillers {
  puts $channel [join $filler "\t"]
}
close $channel
set channel [open $build_dir/eco_touched_nets.txt w]
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

write_db $import_db
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, saved $import_db"
