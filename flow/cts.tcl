# Clock tree

source [file join [file dirname [info script]] config.tcl]

# Read the placed design in both modes at both corners
# Each mode has a scene at the slow and one at the fast corner, so that repair also sees the scan paths, which
# the functional constraints hold still.
read_db $build_dir/place.odb
set libraries {}
foreach corner {slow fast} {
  foreach lib [corner_liberty $corner] {
    if {[lsearch $libraries $lib] < 0} {
      lappend libraries $lib
      read_liberty $lib
    }
  }
}
set shift_sdc_file $project_dir/constraints/shift.sdc
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${corner}_$mode -mode $mode -liberty [corner_liberty $corner]
  }
}
set block [ord::get_db_block]
set_flow_rc
set_dont_use $dont_use_cells
apply_cell_padding

# Estimate clock wires as M5
# The platform prices clock wires at about 51 ohm/um, while the trunk layers have 12 and M5 has 19, so the
# default makes the tree builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# Route trunks on M6 and M7
# The clock layer range binds only the nets that reach no register or macro clock pin, so leaf nets stay on the
# signal layers.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Detach the macro clock gates
# Each of the 22 macro clock pins is driven by a clock gate of its own. The tree builder would put these gates on
# a tree of their own, clocked well before the flops that feed the macros. They join the register tree once it
# stands.
set macro_clock_names {clk wclk rclk}
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_names || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    set gate [$driver getInst]
    lappend macro_clock_pins $iterm
    lappend macro_gates $gate
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $macro_gates] macro clock gates detached"

# Build the trees
# The clock pins must see at most 60 ps of slew at the typical corner. The tree is built at the slow corner on
# estimated wires, and clusters of 65 flops left 100 ps at the typical corner after routing, so the clusters
# are kept small and the slew aim well below the limit.
set clock_buffers {}
foreach size {4 8 12 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
set clock_max_slew 40
set cluster_size 24
set cluster_diameter 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none

# Walk a clock network from its port
# Returns the nets of the tree with the kind of each: trunk (only tree cells load it), leaf, or gated (behind a
# clock gate). The macro clock gates count as tree cells, so that the upper nets that they hang on stay trunks.
proc clock_network {port_name {tree_gates {}}} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port_name] getNet]
  set queue [list $start plain]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net branch]
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $branch
          }
        }
      } elseif {[string match ICG* $name]} {
        if {[lsearch -exact $tree_gates $inst] < 0} {
          set kind leaf
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated gated
        }
      } else {
        set kind leaf
      }
    }
    if {$branch eq "gated" && $kind eq "leaf"} {
      set kind gated
    }
    dict set found [$net getName] $kind
  }
  return $found
}

# Find the ungated leaf nets that clock flops
set core_tree [clock_network clk]
set plain_leaves {}
dict for {name kind} $core_tree {
  if {$kind ne "leaf"} {
    continue
  }
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend plain_leaves $net
      break
    }
  }
}
puts "cts: clk tree has [dict size $core_tree] nets, [llength $plain_leaves] ungated leaf nets on flops"
if {![llength $plain_leaves]} {
  error "cts: no ungated leaf net on clk for the macros"
}

# Flop that launches a net, through buffers and inverters
proc launching_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Distance between two points in database units
proc manhattan {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Hang each macro clock gate on the register tree beside its pin
# The leaf is the one clocking most of the registers at the macro's inputs, among the leaves within reach, or the
# nearest leaf where those registers sit only on gated leaves. The gate stands where the macro's own BUFx8 stood
# before the macros were gated, and is sized up to the LVT ICGx8DC, whose delay (25 ps) and slew (28 ps) into the
# 25 fF pin at the typical corner are close to those of the BUFx8 (35 and 32 ps). The ICGx1 gives 230 ps of slew
# there.
set macro_clock_reach 25.0
set macro_gate_cell ICGx8DC_ASAP7_75t_L
set macro_gate_master [[ord::get_db] findMaster $macro_gate_cell]
set macro_gate_offset 3.0
set macro_clock_insts {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[lsearch -exact $macro_clock_insts $inst] < 0} {
    lappend macro_clock_insts $inst
  }
}
set macro_clock_buffers {}
set report [open $report_dir/cts_macro_clocks.rpt w]
foreach inst $macro_clock_insts {
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  set votes [dict create]
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {$net eq "NULL" || [$input getIoType] ne "INPUT" || [[$input getMTerm] getName] in $macro_clock_names} {
      continue
    }
    set flop [launching_flop $net]
    if {$flop eq ""} {
      continue
    }
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [lsearch -exact $plain_leaves $clock_net] >= 0} {
      dict incr votes [$clock_net getName]
    }
  }
  set best ""
  foreach net $plain_leaves {
    lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
    set distance [expr {[manhattan $pin_x $pin_y $driver_x $driver_y] / 1e3}]
    set count 0
    if {$distance <= $macro_clock_reach && [dict exists $votes [$net getName]]} {
      set count [dict get $votes [$net getName]]
    }
    if {$best eq "" || $count > $best_count || ($count == $best_count && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_count $count
    }
  }

  # Join the gates two levels above the leaf, or as many as the outline sets for the macro's master
  # The macros hold their inputs 50 ps and have over 700 ps of setup slack on both sides at the slow corner. Hung
  # on the leaf buffer's input net, with their own buffer and its wire, they were clocked 22 to 50 ps after the
  # registers that feed them at the fast corner, and their inputs took 3,300 hold buffers. One level further up
  # leaves 1 to 32 ps. Going up until every macro met hold, two levels for half of them, cost 17 ps of setup at
  # the slow corner through the wire added to the upper nets, against 4 ps for one level.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master_name [[$inst getMaster] getName]
  set levels [dict get $macro_gate_levels default]
  if {[dict exists $macro_gate_levels $master_name]} {
    set levels [dict get $macro_gate_levels $master_name]
  }
  for {set level 1} {$level < $levels} {incr level} {
    set upper_driver [$parent getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$upper_driver getInst] findITerm A] getNet]
    if {[llength [$upper getBTerms]]} {
      break
    }

    # Stay below the root buffer's net, whose branches reach every sink unbuffered
    set root_driver [$upper getFirstOutput]
    if {$root_driver ne "NULL"} {
      set root_input [[$root_driver getInst] findITerm A]
      if {$root_input ne "NULL" && [$root_input getNet] ne "NULL" && [llength [[$root_input getNet] getBTerms]]} {
        break
      }
    }
    set parent $upper
  }

  # Size each gate and place it beside its pin
  # A macro with two clock pins gets its gates in two rows, to keep them off each other before legalization.
  set macro_box [$inst getBBox]
  set row 0
  foreach iterm $pins {
    set gate [lindex $macro_gates [lsearch -exact $macro_clock_pins $iterm]]
    $gate swapMaster $macro_gate_master
    lassign [$iterm getAvgXY] ok gate_pin_x gate_pin_y
    set gate_x [expr {round($gate_pin_x + $macro_gate_offset * 1e3)}]
    if {$gate_pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set gate_x [expr {round($gate_pin_x - $macro_gate_offset * 1e3) - [$macro_gate_master getWidth]}]
    }
    set gate_y [expr {round($gate_pin_y) + $row * [$macro_gate_master getHeight]}]

    # Clock the gate through a buffer where the outline delays the macro's clock
    set gate_clock $parent
    if {[dict exists $macro_gate_buffers $master_name]} {
      set buffer_master [[ord::get_db] findMaster [dict get $macro_gate_buffers $master_name]]
      set buffer_name macro_clock_buffer_[llength $macro_clock_buffers]
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      set gate_clock [odb::dbNet_create $block ${buffer_name}_net]
      $gate_clock setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $gate_clock
      $buffer setLocation $gate_x [expr {$gate_y + [$macro_gate_master getHeight]}]
      $buffer setPlacementStatus PLACED
      set_dont_touch [get_cells $buffer_name]
      lappend macro_clock_buffers $buffer
    }
    [$gate findITerm CLK] connect $gate_clock
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set_dont_touch [get_cells [$gate getName]]
    incr row
  }
  set line [format "%-36s %-11s on %-26s above %-24s %3d input registers on that leaf, leaf buffer %.1f um away" \
    [$inst getName] [join [lmap iterm $pins {[$iterm getMTerm] getName}] ,] [$parent getName] [$best getName] \
    $best_count $best_distance]
  puts $report $line
  puts "cts: $line"
}
close $report

# Give the trunks their rule
set trunk_count 0
foreach port {clk ring_clk} {
  dict for {name kind} [clock_network $port $macro_gates] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr $clock_trunk_ndr -net $name
      incr trunk_count
    }
  }
}
puts "cts: $trunk_count trunk nets on rule $clock_trunk_ndr"

# Check that ring_clk has a tree
# The tree builder may leave a small clock unbuffered, and sign-off fails a clock without a tree.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_tree 1
foreach iterm [$ring_net getITerms] {
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ring_tree 0
  }
}
if {!$ring_tree} {
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net ring_clk -buffer_name ring_clk_root -net_name ring_clk_root
  puts "cts: ring_clk had no tree, root buffer inserted"
}

# Buffer the bare ports
# Sign-off wants a buffer between every switching port and its logic, so each port that meets anything but a
# buffer gets one. Ports held by tie cells do not switch and stay as they are. The new buffers are kept from
# repair, which took out ten of them where they did not gain time.
set port_buffer BUFx4_ASAP7_75t_R

# Give the stream and reduction-bus inputs a delay cell as their buffer
# Their minimum input delay of 0 counts from the mean clock arrival, while their registers are clocked up to
# 28 ps after it with the late derate. The inputs missed hold by up to 24 ps at the fast corner and took 2,180
# delay cells in front of their registers, most of which the delay cell at the port replaces. Their setup slack
# is over 230 ps at the slow corner. With the restitch by clock leaf the scan inputs get one too. They took 26
# delay cells at the first flops of 11 chains in run restitch-2, and have a budget of half the shift period.
set delayed_inputs {s_axis_a_* s_axis_b_* rbus_in*}
if {$scan_restitch_by_leaf} {
  lappend delayed_inputs scan_in*
}
set input_delay_buffer HB4xp67_ASAP7_75t_R
set buffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match TIE* $master_name]} {
      set bare 0
      break
    }
    if {![string match BUF* $master_name]} {
      set bare 1
    }
  }
  if {$bare} {
    set cell $port_buffer
    foreach pattern $delayed_inputs {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
        set cell $input_delay_buffer
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_cells [$buffer getName]]
    incr buffered_ports
  }
}
puts "cts: $buffered_ports ports buffered"

# Legalize the tree and port cells
detailed_placement

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival at the registers, which the SDC finds once the tree is built.
set ::clock_tree_built 1
if {$port_reference_on_wires} {
  estimate_parasitics -placement
}
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement

# Stitch the ungated flops again by clock leaf
# The stitch after global placement could not know where the tree parts, and most of its hold cells on scan
# inputs served links between branches that part just below the root. scan_chains.tsv describes the chains from
# here on, and scan_chains_placed.tsv those of the placed netlist. Without the restitch the two are the same.
if {$scan_restitch_by_leaf} {
  source [file join [file dirname [info script]] scan.tcl]
  restitch_by_leaf $build_dir/scan_chains_placed.tsv $build_dir/scan_chains.tsv
  estimate_parasitics -placement
} else {
  # Copy the table byte for byte into a new file, because file copy keeps the old date and make would then
  # rebuild the tree every time
  set placed_table [open $build_dir/scan_chains_placed.tsv rb]
  set scan_table [open $build_dir/scan_chains.tsv wb]
  fcopy $placed_table $scan_table
  close $placed_table
  close $scan_table
}

# Median clock skew at a macro's inputs
# The skew is the macro's clock arrival less that of the launching register, on the worst hold path of each input.
proc macro_input_skew {inst scene} {
  global macro_clock_names
  set ends {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && $name ni $macro_clock_names} {
      lappend ends [get_pins "[$inst getName]/$name"]
    }
  }
  set skews {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $ends -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend skews [expr {-[$path clk_skew] * 1e12}]
  }
  if {![llength $skews]} {
    return 0.0
  }
  return [lindex [lsort -real $skews] [expr {[llength $skews] / 2}]]
}

# Report the skew at the macro inputs
# Raising the gates of the five register files that were more than 10 ps late by one net halved the hold cells
# on macro inputs, but cost 13 ps of setup at the slow corner and added about as many on the scan and register
# paths, so the gates stay two levels above the leaf.
set report [open $report_dir/cts_macro_clocks.rpt a]
foreach inst $macro_clock_insts {
  set line [format "%-36s skew %5.1f ps at the fast corner" [$inst getName] [macro_input_skew $inst fast_func]]
  puts $report $line
  puts "cts: $line"
}
close $report

# Print setup and hold slack of a scene
proc timing_summary {scene} {
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold worst %.1f ps, TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Report the tree
report_clock_latency -scenes slow_func
report_cts -out_file $report_dir/cts_tree.rpt
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts "cts: before repair, [timing_summary $scene]"
}

# Repair setup and hold in both modes at both corners
# Only ends that miss hold by more than 10 ps are repaired here, and the routing stage repairs the rest on its own
# wires. Each stage's estimate moved hold slack by a few ps, so an end repaired to the same aim at every stage
# took a delay cell at each. With aims of 15, 15 and 5 ps at the tree, the global and the detailed routes the
# stages left 7,250 cells, and with -10, -5 and 5 ps they left 4,500. The delay cells serve hold repair alone,
# because they are slow and weak. The macros' own 50 ps hold on their inputs is in their Liberty views.
set hold_margin -10
repair_design
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
set channel [open $timing_report w]
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts "cts: after repair, [timing_summary $scene]"
  puts $channel [timing_summary $scene]
}
close $channel
report_checks -path_delay max -scene slow_func -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -scene fast_func -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set channel [open $report_dir/cts_clock.rpt w]
close $channel
foreach scene {slow_func fast_func} {
  report_clock_skew -scenes $scene >> $report_dir/cts_clock.rpt
  report_clock_latency -scenes $scene >> $report_dir/cts_clock.rpt
}
report_design_area

# Save
save_stage cts
