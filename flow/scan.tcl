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
# their end nearer the scan_in pin, and then the nearest end of the nearest group each time.
proc order_chain {units start} {
  set pieces [dict create]
  foreach unit $units {
    dict lappend pieces [lindex $unit 3] $unit
  }
  dict for {gate members} $pieces {
    dict set pieces $gate [hilbert_order $members]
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
      foreach reversed {0 1} {
        set distance [unit_distance $here [lindex $piece [expr {$reversed ? "end" : 0}]]]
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

# Stitch each chain from scan_in through SI and QN to scan_out
# The reduction-bus flops are held against repair, which also bars a new SI net, so each flop is freed for its
# own connection only. The scan_out ports come from synthesis tied low through a buffer. That buffer is kept,
# moved next to the last flop and fed from its QN, so the port load stays off the flop's own net.
set ring_chain 16
set chain_limit 800
set scan_out_buffer BUFx2_ASAP7_75t_R
set tsv [open $build_dir/scan_chains.tsv w]
puts $tsv "chain\tposition\tinstance\tdomain\tx_um\ty_um"
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %9s %7s %9s %14s" chain domain flops inverted groups crossings wire_um]
set crossing_report [open $report_dir/scan_crossings.rpt w]
puts $crossing_report [join {chain position from from_gate to to_gate distance_um} \t]
set chain_misses {}
set crossing_total 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set previous_net [port_net "scan_in\[$chain\]"]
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
      puts $tsv [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [string map {\\ {}} [$inst getName]] $domain \
        [expr {double($x) / $scan_dbu}] [expr {double($y) / $scan_dbu}]]
      incr position
    }
  }
  if {$position == 0 || $position >= $chain_limit} {
    lappend chain_misses "chain $chain has $position flops"
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $out_net
    set buffer_input [$buffer findITerm A]
  }
  $buffer_input connect $previous_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED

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
puts "scan: chains written to $build_dir/scan_chains.tsv"
