# Scan chain stitching

set scan_block [ord::get_db_block]
set scan_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin
# The walk goes back through clock gates (from GCLK to CLK) and any one-input cell, so it also holds once the
# tree is built.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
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
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the scan flops by clock domain
# Each synchronizer joins the chain as one unit, first stage then second stage, so no chain ends on a first
# stage and the first stage drives nothing but its own second stage.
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
  if {[$inst findITerm SI] eq "NULL" || [dict exists $second_stages $name]} {
    continue
  }
  set domain [clock_port_of [$inst findITerm CLK]]
  set members [list $inst]
  if {[string match *.sync_meta_q* $name]} {
    set partner_name [string map {sync_meta_q sync_out_q} $name]
    if {![dict exists $second_stages $partner_name]} {
      error "scan: no second stage $partner_name for $name"
    }
    set partner [dict get $second_stages $partner_name]
    if {[clock_port_of [$partner findITerm CLK]] ne $domain} {
      error "scan: $name and $partner_name are on different clocks"
    }
    lappend members $partner
  }
  if {![dict exists $domain_units $domain]} {
    lappend foreign "$name ($domain)"
    continue
  }
  set box [$inst getBBox]
  dict lappend domain_units $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  dict incr domain_flops $domain [llength $members]
}
if {[llength $foreign]} {
  error "scan: [llength $foreign] flops on no known clock, first [lindex $foreign 0]"
}
puts "scan: [dict get $domain_flops clk] flops on clk, [dict get $domain_flops ring_clk] on ring_clk"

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

# Order units as a serpentine over bands of rows
# The left half climbs and the right half comes back down, so both ends of a chain lie at the south of its
# region, nearer the scan pins. The band height balances run length across the band against the rise inside it.
proc serpentine {units} {
  global scan_dbu
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x_high - $x_low, $scan_dbu)}]
  set height [expr {max($y_high - $y_low, $scan_dbu)}]
  set x_middle [expr {($x_low + $x_high) / 2}]
  set band [expr {max(0.27 * $scan_dbu, sqrt(3.0 * $width * $height / [llength $units]))}]
  set order {}
  foreach half {left right} {
    set bands [dict create]
    foreach unit $units {
      if {([lindex $unit 0] < $x_middle) == ($half eq "left")} {
        dict lappend bands [expr {int(([lindex $unit 1] - $y_low) / $band)}] $unit
      }
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$half eq "right"} {
      set band_keys [lreverse $band_keys]
    }
    set step 0
    foreach key $band_keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$step % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr step
    }
  }
  return $order
}

# Divide clk into a 4 x 4 grid of regions with balanced flop counts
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
set chain_units {}
set column 0
foreach column_units [split_units [dict get $domain_units clk] 0 $column_sizes] {
  foreach region [split_units $column_units 1 [lrange $chain_sizes [expr {4 * $column}] [expr {4 * $column + 3}]]] {
    lappend chain_units [serpentine $region]
  }
  incr column
}
lappend chain_units [serpentine [dict get $domain_units ring_clk]]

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
puts $report [format "%-6s %-9s %7s %9s %14s" chain domain flops inverted wire_um]
set chain_misses {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set previous_net [port_net "scan_in\[$chain\]"]
  set position 0
  set wire 0
  set last_x ""
  foreach unit [lindex $chain_units $chain] {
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
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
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

  puts $report [format "%-6d %-9s %7d %9s %14.1f" $chain $domain $position \
    [expr {$position % 2 ? "yes" : "no"}] [expr {double($wire) / $scan_dbu}]]
  puts "scan: chain $chain on $domain, $position flops, [expr {$position % 2 ? "inverting" : "not inverting"}]"
}
close $tsv
close $report
if {[llength $chain_misses]} {
  error "scan: [join $chain_misses {, }]"
}
puts "scan: chains written to $build_dir/scan_chains.tsv"
