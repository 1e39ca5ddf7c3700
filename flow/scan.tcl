# Scan chain stitching

set scan_block [ord::get_db_block]
set scan_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the clock port and the nearest clock gate behind a clock pin
# The walk goes back through clock gates (from GCLK to CLK) and any one-input cell, so it also holds once the
# tree is built. A register on the ungated clock has an empty gate.
proc clock_origin {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Count the flops of a list of units
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Split units into groups of given flop counts along one axis
proc split_units {units axis sizes} {
  set sorted [lsort -integer -index $axis $units]
  set groups {}
  set group {}
  set count 0
  set target [lindex $sizes 0]
  set index 0
  foreach unit $sorted {
    if {$count >= $target && $index < [llength $sizes] - 1} {
      lappend groups $group
      set group {}
      incr index
      set target [expr {$target + [lindex $sizes $index]}]
    }
    lappend group $unit
    incr count [llength [lindex $unit 2]]
  }
  lappend groups $group
  return $groups
}

# Order units along a Hilbert curve over their bounding square
# A link between two branches of the clock tree that part near its root often needs a hold cell whichever way
# it runs. The tree is not known yet, and a curve that keeps every stretch in a compact block crosses its branch
# borders less often than a serpentine. The curve starts and ends at the two south corners of the square.
proc hilbert_order {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, [tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
  set side 1024
  set keyed {}
  foreach unit $units {
    set x [expr {min($side - 1, int(double([lindex $unit 0] - $x_low) / $span * $side))}]
    set y [expr {min($side - 1, int(double([lindex $unit 1] - $y_low) / $span * $side))}]
    set index 0
    for {set scale [expr {$side / 2}]} {$scale > 0} {set scale [expr {$scale / 2}]} {
      set right [expr {($x & $scale) > 0}]
      set up [expr {($y & $scale) > 0}]
      incr index [expr {$scale * $scale * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$side - 1 - $x}]
          set y [expr {$side - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Distance between two units
proc unit_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Place of a port's first pin shape
proc port_location {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port $name has no pin shape"
}

# Order one chain clock group by clock group
# Each group is ordered on its own, so the chain enters every group once. The ungated flops come first, from
# their end nearer the scan_in pin, and then the nearest end of the nearest group each time. Once the tree is
# built, by_leaf orders the ungated flops by clock leaf, keeps each gated group in the order it was given and
# weighs the clock arrivals of each link into its length.
proc order_chain {units start {by_leaf 0}} {
  set pieces [dict create]
  foreach unit $units {
    dict lappend pieces [lindex $unit 3] $unit
  }
  dict for {gate members} $pieces {
    if {!$by_leaf} {
      dict set pieces $gate [hilbert_order $members]
    } elseif {$gate eq ""} {
      dict set pieces $gate [leaf_order $members $start]
    }
  }
  set candidates [dict keys $pieces]
  if {[dict exists $pieces ""]} {
    set candidates [list ""]
  }
  set order {}
  set here $start
  while {[dict size $pieces]} {
    set best {}
    foreach gate $candidates {
      set piece [dict get $pieces $gate]
      foreach reversed [expr {$by_leaf && $gate eq "" ? {0} : {0 1}}] {
        set end [lindex $piece [expr {$reversed ? "end" : 0}]]
        set distance [expr {$by_leaf && [llength $here] > 5 ? [link_cost $here $end] : [unit_distance $here $end]}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $gate $reversed]
        }
      }
    }
    lassign $best distance gate reversed
    set piece [dict get $pieces $gate]
    if {$reversed} {
      set piece [lreverse $piece]
    }
    lappend order {*}$piece
    set here [lindex $piece end]
    dict unset pieces $gate
    set candidates [dict keys $pieces]
  }
  return $order
}

# Nets of the clock tree from a leaf net up to the clock port, through clock gates from GCLK to CLK
proc tree_nets {net} {
  set nets {}
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

# Order units from a point, each next one the nearest left
proc nearest_path {units here} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance [unit_distance $here [lindex $units 0]]
    for {set index 1} {$index < [llength $units]} {incr index} {
      set distance [unit_distance $here [lindex $units $index]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set here [lindex $units $best]
    lappend order $here
    set units [lreplace $units $best $best]
  }
  return $order
}

# Walk a clock tree node, its own units and then its branches, the nearest first each time
proc tree_walk {node branches leaf_units below here} {
  set parts {}
  if {[dict exists $leaf_units $node]} {
    lappend parts [list leaf $node [dict get $leaf_units $node]]
  }
  if {[dict exists $branches $node]} {
    foreach child [dict keys [dict get $branches $node]] {
      lappend parts [list branch $child [dict get $below $child]]
    }
  }
  set order {}
  while {[llength $parts]} {
    set best ""
    for {set index 0} {$index < [llength $parts]} {incr index} {
      foreach unit [lindex $parts $index 2] {
        set distance [unit_distance $here $unit]
        if {$best eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    lassign [lindex $parts $best] kind name members
    if {$kind eq "leaf"} {
      lappend order {*}[nearest_path $members $here]
    } else {
      lappend order {*}[tree_walk $name $branches $leaf_units $below $here]
    }
    set here [lindex $order end]
    set parts [lreplace $parts $best $best]
  }
  return $order
}

# Order ungated units by clock leaf
# The units of one leaf net follow each other, and the leaves follow the tree from the point given, so that a
# link between leaves joins branches that part as low in the tree as the chain's flops allow. A unit carries the
# clock arrival and the name of its leaf as elements 4 and 5.
proc leaf_order {units start} {
  global clock_paths
  set branches [dict create]
  set leaf_units [dict create]
  set below [dict create]
  foreach unit $units {
    set names $clock_paths([lindex $unit 5])
    dict lappend leaf_units [lindex $names 0] $unit
    foreach child [lrange $names 0 end-1] parent [lrange $names 1 end] {
      dict set branches $parent $child 1
    }
    dict set branches "" [lindex $names end] 1
    foreach name [concat $names [list ""]] {
      dict lappend below $name $unit
    }
  }
  return [turn_leaf_runs [tree_walk "" $branches $leaf_units $below $start] $start]
}

# Levels from a leaf up to the first clock net that it shares with another leaf
proc leaf_levels {first second} {
  global clock_paths
  set upper $clock_paths($first)
  set level 0
  foreach name $clock_paths($second) {
    if {[lsearch -exact $upper $name] >= 0} {
      return $level
    }
    incr level
  }
  return $level
}

# Hold skew of a scan link as the clock arrivals predict it, in ps
# In run restitch-1 the hold skew of a link came to the arrival difference of its leaves plus about 8 ps, and 4.5 ps
# more for each level up to their common clock net, from the derating of the branches that they do not share.
# Links above 21 ps took hold cells.
proc predicted_skew {first second} {
  set levels [leaf_levels [lindex $first 5] [lindex $second 5]]
  return [expr {[lindex $second 4] - [lindex $first 4] + 8.0 + 4.5 * $levels}]
}

# Cost of a scan link in um of wire, with 5 um for each ps of predicted hold skew above 17 ps
proc link_cost {first second} {
  global scan_dbu
  set excess [expr {max(0.0, [predicted_skew $first $second] - 17.0)}]
  return [expr {double([unit_distance $first $second]) / $scan_dbu + 5.0 * $excess}]
}

# Turn runs of leaves so that links between branches run from a late clock to an early one
# Most links that took hold cells in run restitch-1 joined branches that part three or more levels up, with the
# capture leaf clocked no earlier than the launch leaf. A run of whole leaves is reversed wherever that lowers
# the summed link cost, until no reversal gains. The units of every leaf stay together.
proc turn_leaf_runs {order start} {
  set blocks {}
  foreach unit $order {
    if {[llength $blocks] && [lindex $blocks end end 5] eq [lindex $unit 5]} {
      lset blocks end [concat [lindex $blocks end] [list $unit]]
    } else {
      lappend blocks [list $unit]
    }
  }
  set count [llength $blocks]
  for {set improved 1} {$improved} {} {
    set improved 0
    set sums {0.0}
    for {set index 0} {$index < $count - 1} {incr index} {
      set tail [lindex $blocks $index end]
      set head [lindex $blocks [expr {$index + 1}] 0]
      lappend sums [expr {[lindex $sums end] + [link_cost $head $tail] - [link_cost $tail $head]}]
    }
    for {set first 0} {$first < $count && !$improved} {incr first} {
      for {set last $first} {$last < $count && !$improved} {incr last} {
        set gain [expr {[lindex $sums $last] - [lindex $sums $first]}]
        set first_head [lindex $blocks $first 0]
        set last_tail [lindex $blocks $last end]
        if {$first == 0} {
          set gain [expr {$gain + double([unit_distance $start $last_tail] - [unit_distance $start $first_head]) / $::scan_dbu}]
        } else {
          set before [lindex $blocks [expr {$first - 1}] end]
          set gain [expr {$gain + [link_cost $before $last_tail] - [link_cost $before $first_head]}]
        }
        if {$last < $count - 1} {
          set after [lindex $blocks [expr {$last + 1}] 0]
          set gain [expr {$gain + [link_cost $first_head $after] - [link_cost $last_tail $after]}]
        }
        if {$gain < -0.001} {
          set run [lmap block [lreverse [lrange $blocks $first $last]] {lreverse $block}]
          set blocks [lreplace $blocks $first $last {*}$run]
          set improved 1
        }
      }
    }
  }
  return [concat {*}$blocks]
}

# Sort units for handing on to a neighbour chain
# Ungated units go first, so a gated group is split only where no ungated flop is left, and then one group at a
# time.
proc handing_order {units direction} {
  set order [lsort -integer -$direction -index 4 $units]
  set order [lsort -integer -$direction -index 5 $order]
  set ungated {}
  set gated {}
  foreach unit $order {
    if {[lindex $unit 3] eq ""} {
      lappend ungated $unit
    } else {
      lappend gated $unit
    }
  }
  return [concat $ungated $gated]
}

# Find or make the net on a port
proc port_net {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop output
proc output_net {inst} {
  global scan_block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Plan the chains after global placement
# Returns the units of each chain in order, chains 0 to 15 on clk and chain 16 on ring_clk.
proc plan_chains {} {
  global scan_block spare_prefix

  # Collect the scan flops by clock domain and clock gate
  # Each synchronizer joins the chain as one unit, first stage then second stage, so no chain ends on a first
  # stage and the first stage drives nothing but its own second stage. A unit is {x y members gate}. Spare flops
  # stay out of the chains, because their clock pin is tied off until an ECO uses them.
  set domain_units [dict create clk {} ring_clk {}]
  set domain_flops [dict create clk 0 ring_clk 0]
  set second_stages [dict create]
  foreach inst [$scan_block getInsts] {
    if {[string match *.sync_out_q* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      dict set second_stages [$inst getName] $inst
    }
  }
  set foreign {}
  foreach inst [$scan_block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] eq "NULL" || [dict exists $second_stages $name] || [string match ${spare_prefix}* $name]} {
      continue
    }
    lassign [clock_origin [$inst findITerm CLK]] domain gate
    set members [list $inst]
    if {[string match *.sync_meta_q* $name]} {
      set partner_name [string map {sync_meta_q sync_out_q} $name]
      if {![dict exists $second_stages $partner_name]} {
        error "scan: no second stage $partner_name for $name"
      }
      set partner [dict get $second_stages $partner_name]
      if {[clock_origin [$partner findITerm CLK]] ne [list $domain $gate]} {
        error "scan: $name and $partner_name are on different clocks or clock gates"
      }
      lappend members $partner
    }
    if {![dict exists $domain_units $domain]} {
      lappend foreign "$name ($domain)"
      continue
    }
    set box [$inst getBBox]
    dict lappend domain_units $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $members $gate]
    dict incr domain_flops $domain [llength $members]
  }
  if {[llength $foreign]} {
    error "scan: [llength $foreign] flops on no known clock, first [lindex $foreign 0]"
  }
  puts "scan: [dict get $domain_flops clk] flops on clk, [dict get $domain_flops ring_clk] on ring_clk"

  # Lay the clk units out over a 4 x 4 grid of regions with balanced flop counts
  # The columns are walked up and down in turn, so units close in the sequence are close on the die.
  set core_chain_count 16
  set core_total [dict get $domain_flops clk]
  set chain_sizes {}
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend chain_sizes [expr {$core_total / $core_chain_count + ($chain < $core_total % $core_chain_count)}]
  }
  set column_sizes {}
  for {set column 0} {$column < 4} {incr column} {
    lappend column_sizes [tcl::mathop::+ {*}[lrange $chain_sizes [expr {4 * $column}] [expr {4 * $column + 3}]]]
  }
  set sequence {}
  set column 0
  foreach column_units [split_units [dict get $domain_units clk] 0 $column_sizes] {
    set regions [split_units $column_units 1 [lrange $chain_sizes [expr {4 * $column}] [expr {4 * $column + 3}]]]
    if {$column % 2} {
      set regions [lreverse $regions]
    }
    foreach region $regions {
      set region [lsort -integer -index 1 $region]
      if {$column % 2} {
        set region [lreverse $region]
      }
      lappend sequence {*}$region
    }
    incr column
  }

  # Gather each gated group into one block at the place of its middle unit
  # Every unit gets its place in the sequence and the place of its block, as elements 4 and 5.
  set gate_units [dict create]
  set blocks {}
  set place 0
  foreach unit $sequence {
    set gate [lindex $unit 3]
    if {$gate eq ""} {
      lappend blocks [list $place [list [linsert $unit end $place $place]]]
    } else {
      dict lappend gate_units $gate [linsert $unit end $place]
    }
    incr place
  }
  dict for {gate members} $gate_units {
    set middle [lindex $members [expr {[llength $members] / 2}] 4]
    lappend blocks [list $middle [lmap unit $members {linsert $unit end $middle}]]
  }
  set blocks [lsort -integer -index 0 $blocks]

  # Deal the blocks to the chains, each to the chain in whose share its middle flop falls
  set chain_units [lrepeat $core_chain_count {}]
  set dealt 0
  set chain 0
  set share_end [lindex $chain_sizes 0]
  foreach block $blocks {
    set units [lindex $block 1]
    set size [flop_count $units]
    while {$dealt + $size / 2 >= $share_end && $chain < $core_chain_count - 1} {
      incr chain
      incr share_end [lindex $chain_sizes $chain]
    }
    lset chain_units $chain [concat [lindex $chain_units $chain] $units]
    incr dealt $size
  }

  # Even out the chains to their sizes
  # A chain that is too long hands its last units on to the next chain, and one that is too short takes the first
  # units of the next chain.
  for {set chain 0} {$chain < $core_chain_count - 1} {incr chain} {
    set next [expr {$chain + 1}]
    set surplus [expr {[flop_count [lindex $chain_units $chain]] - [lindex $chain_sizes $chain]}]
    if {$surplus > 0} {
      set keep {}
      foreach unit [handing_order [lindex $chain_units $chain] decreasing] {
        if {$surplus > 0 && [llength [lindex $unit 2]] <= $surplus} {
          lset chain_units $next [linsert [lindex $chain_units $next] 0 $unit]
          incr surplus -[llength [lindex $unit 2]]
        } else {
          lappend keep $unit
        }
      }
      lset chain_units $chain $keep
    } elseif {$surplus < 0} {
      set keep {}
      foreach unit [handing_order [lindex $chain_units $next] increasing] {
        if {$surplus < 0 && [llength [lindex $unit 2]] <= -$surplus} {
          lset chain_units $chain [concat [lindex $chain_units $chain] [list $unit]]
          incr surplus [llength [lindex $unit 2]]
        } else {
          lappend keep $unit
        }
      }
      lset chain_units $next $keep
    }
    if {$surplus != 0} {
      error "scan: chain $chain is $surplus flops off its size"
    }
  }

  # Order every chain from its scan_in pin
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lset chain_units $chain [order_chain [lindex $chain_units $chain] [port_location "scan_in\[$chain\]"]]
  }
  lappend chain_units [order_chain [dict get $domain_units ring_clk] [port_location "scan_in\[$core_chain_count\]"]]
  return $chain_units
}

# Stitch each chain from its head net through SI and QN to scan_out
# The reduction-bus flops are held against repair, which also bars a new SI net, so each flop is freed for its
# own connection only. The scan_out ports come from synthesis tied low through a buffer. That buffer is kept,
# moved next to the last flop and fed from its QN, so the port load stays off the flop's own net. A chain starts
# on its scan_in net unless heads names another net. The reports take the name of the stage, and the nets that
# lost a load are returned.
proc stitch_chains {chain_units table_file stage {heads {}}} {
  global scan_block scan_dbu report_dir
  set ring_chain 16
  set chain_limit 800
  set scan_out_buffer BUFx2_ASAP7_75t_R
  set tsv [open $table_file w]
  puts $tsv "chain\tposition\tinstance\tdomain\tx_um\ty_um"
  set report [open $report_dir/scan_chains_$stage.rpt w]
  puts $report [format "%-6s %-9s %7s %9s %7s %9s %14s" chain domain flops inverted groups crossings wire_um]
  set crossing_report [open $report_dir/scan_crossings_$stage.rpt w]
  puts $crossing_report [join {chain position from from_gate to to_gate distance_um} \t]
  set chain_misses {}
  set crossing_total 0
  set freed {}
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set previous_net [expr {[llength $heads] ? [lindex $heads $chain] : [port_net "scan_in\[$chain\]"]}]
    set position 0
    set wire 0
    set last_x ""
    set last_gate ""
    set gates [dict create]
    set crossings 0
    foreach unit [lindex $chain_units $chain] {
      set gate [lindex $unit 3]
      dict set gates $gate 1
      foreach inst [lindex $unit 2] {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          lappend freed [[$si getNet] getName]
          $si disconnect
        }
        $si connect $previous_net
        set previous_net [output_net $inst]
        $inst setDoNotTouch $held
        lassign [$inst getLocation] x y
        if {$last_x ne ""} {
          set step [expr {abs($x - $last_x) + abs($y - $last_y)}]
          incr wire $step
          if {$gate ne $last_gate} {
            incr crossings
            puts $crossing_report [string map {\\ {}} [join [list $chain $position $last_name \
              [expr {$last_gate eq "" ? "-" : $last_gate}] [$inst getName] [expr {$gate eq "" ? "-" : $gate}] \
              [format %.2f [expr {double($step) / $scan_dbu}]]] \t]]
          }
        }
        set last_x $x
        set last_y $y
        set last_gate $gate
        set last_name [$inst getName]
        puts $tsv [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [string map {\\ {}} [$inst getName]] \
          $domain [expr {double($x) / $scan_dbu}] [expr {double($y) / $scan_dbu}]]
        incr position
      }
    }
    if {$position == 0 || $position >= $chain_limit} {
      lappend chain_misses "chain $chain has $position flops"
    }

    # Feed the scan_out buffer from the last flop
    # A buffer whose input stays on the same net keeps its legal place.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set buffer_input [$buffer findITerm A]
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
      [$buffer findITerm Y] connect $out_net
      set buffer_input [$buffer findITerm A]
    }
    if {[$buffer_input getNet] ne $previous_net} {
      if {[$buffer_input getNet] ne "NULL"} {
        lappend freed [[$buffer_input getNet] getName]
        $buffer_input disconnect
      }
      $buffer_input connect $previous_net
      $buffer setLocation $last_x $last_y
      $buffer setPlacementStatus PLACED
    }

    puts $report [format "%-6d %-9s %7d %9s %7d %9d %14.1f" $chain $domain $position \
      [expr {$position % 2 ? "yes" : "no"}] [dict size $gates] $crossings [expr {double($wire) / $scan_dbu}]]
    puts "scan: chain $chain on $domain, $position flops, [expr {$position % 2 ? "inverting" : "not inverting"}],\
 [dict size $gates] clock groups, $crossings crossings"
    incr crossing_total $crossings
  }
  close $tsv
  close $report
  close $crossing_report
  puts "scan: $crossing_total links cross from one clock group to another"
  if {[llength $chain_misses]} {
    error "scan: [join $chain_misses {, }]"
  }
  puts "scan: chains written to $table_file"
  return [lsort -unique $freed]
}

# Remove the cells left driving nothing
# A link that repair had buffered leaves its buffers without a load once its SI pin moves to another net.
proc drop_unloaded {net_names} {
  global scan_block
  set dropped 0
  foreach name $net_names {
    set net [$scan_block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set driver [$net getFirstOutput]
      if {$loads || $driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [llength $inputs] != 1} {
        break
      }
      set upstream [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
      set net $upstream
    }
  }
  if {$dropped} {
    puts "scan: $dropped cells removed that drove nothing"
  }
}

# Find a flop of a chain table
proc table_inst {name} {
  global scan_block
  set inst [$scan_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$scan_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "scan: no instance $name"
  }
  return $inst
}

# Clock arrival in ps and name of the leaf net of a clock pin
# The arrival is the earliest one of the first pin seen on the leaf. The path of the leaf up the tree is kept
# for the ordering.
proc clock_leaf {clock_pin} {
  global leaf_arrivals clock_paths
  set net [$clock_pin getNet]
  set name [$net getName]
  if {![info exists leaf_arrivals($name)]} {
    set pin [get_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"]
    set leaf_arrivals($name) [get_property $pin arrival_min_rise]
    set clock_paths($name) [lmap upper [tree_nets $net] {$upper getName}]
  }
  return [list $leaf_arrivals($name) $name]
}

# Stitch the ungated flops again by clock leaf
# Every chain keeps the flops of the placed table and its gated groups as they were, and only its ungated flops
# are ordered anew. The head of a chain is the net on its first SI pin, which a port buffer may drive by now.
# The clock arrivals come from the timer, so the clocks must be propagated and the wires estimated.
proc restitch_by_leaf {placed_table table_file} {
  set table [dict create]
  set channel [open $placed_table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend table $chain $name
  }
  close $channel
  if {[dict keys $table] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}} {
    error "scan: $placed_table holds chains [dict keys $table]"
  }

  # Rebuild the units of each chain, a synchronizer as one unit
  set chain_units {}
  set heads {}
  set levels [dict create 0 0 1 0 2 0 3 0]
  set late_links 0
  dict for {chain names} $table {
    set units {}
    for {set index 0} {$index < [llength $names]} {incr index} {
      set name [lindex $names $index]
      set members [list [table_inst $name]]
      if {[string match *.sync_meta_q* $name]} {
        incr index
        set partner [lindex $names $index]
        if {$partner ne [string map {sync_meta_q sync_out_q} $name]} {
          error "scan: $name is not followed by its second stage in $placed_table"
        }
        lappend members [table_inst $partner]
      }
      set box [[lindex $members 0] getBBox]
      set clock_pin [[lindex $members 0] findITerm CLK]
      lassign [clock_origin $clock_pin] domain gate
      lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $members $gate {*}[clock_leaf $clock_pin]]
    }
    lappend heads [[[lindex $units 0 2 0] findITerm SI] getNet]
    set units [order_chain $units [port_location "scan_in\[$chain\]"] 1]
    lappend chain_units $units

    # Count the links by how far up the tree they part, and those predicted to need hold cells
    foreach first [lrange $units 0 end-1] second [lrange $units 1 end] {
      if {[lindex $first 3] eq "" && [lindex $second 3] eq ""} {
        dict incr levels [expr {min(3, [leaf_levels [lindex $first 5] [lindex $second 5]])}]
      }
      if {[predicted_skew $first $second] > 21.0} {
        incr late_links
      }
    }
  }
  puts "scan: links between ungated flops by levels up to a common clock net, [dict get $levels 0] on one leaf,\
 [dict get $levels 1] one level up, [dict get $levels 2] two, [dict get $levels 3] three or more"
  puts "scan: $late_links links with a predicted hold skew above 21 ps"
  drop_unloaded [stitch_chains $chain_units $table_file final $heads]
}
