# Spare cells

# Instance tag of a kind, such as nand2 for NAND2x1
proc spare_tag {kind} {
  regexp {^([A-Z0-9]+)x[0-9]} $kind -> base
  return [string tolower $base]
}

# Sample the core outside the keep-outs on a square grid, as {xs ys}
proc spare_samples {core keepouts pitch} {
  set xs {}
  set ys {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set free 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list $xs $ys]
}

# Nearest centre of every sample, as {labels distances}
proc spare_assign {xs ys cxs cys} {
  set labels {}
  set distances {}
  foreach x $xs y $ys {
    set best 0
    set best_distance ""
    set index 0
    foreach cx $cxs cy $cys {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lappend labels $best
    lappend distances $best_distance
  }
  return [list $labels $distances]
}

# Sample nearest to a point
proc spare_snap {xs ys x y} {
  set best_distance ""
  foreach sample_x $xs sample_y $ys {
    set distance [expr {abs($x - $sample_x) + abs($y - $sample_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $sample_x $sample_y]
    }
  }
  return $best
}

# Sample nearest to a point that keeps a spacing from every centre taken so far
# Where groups fit in only a few places, the nearest sample of several centres can be the same one, and the
# groups would then stand in one row.
proc spare_snap_apart {xs ys x y taken_xs taken_ys spacing} {
  set best_distance ""
  foreach sample_x $xs sample_y $ys {
    set distance [expr {abs($x - $sample_x) + abs($y - $sample_y)}]
    if {$best_distance ne "" && $distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach taken_x $taken_xs taken_y $taken_ys {
      if {abs($taken_x - $sample_x) + abs($taken_y - $sample_y) < $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best_distance $distance
      set best [list $sample_x $sample_y]
    }
  }
  if {$best_distance eq ""} {
    error "spare: no place for a group centre keeps $spacing from the others"
  }
  return $best
}

# Spread the group centres over the free area
# The start is a farthest-point spread from the core centre, which gives the count exactly. Lloyd rounds then
# move each centre to the mean of the area nearest to it, and the minimax rounds move it halfway towards the
# point with the least distance to the farthest sample of that area, which shortens the longest way to a group.
proc spare_centres {xs ys fit_xs fit_ys core count lloyd_rounds minimax_rounds spacing} {
  lassign [spare_snap $fit_xs $fit_ys [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] cx cy
  set cxs [list $cx]
  set cys [list $cy]
  set nearest {}
  foreach x $xs y $ys {
    lappend nearest [expr {abs($x - $cx) + abs($y - $cy)}]
  }
  while {[llength $cxs] < $count} {
    set far 0
    set index 0
    foreach distance $nearest {
      if {$distance > [lindex $nearest $far]} {
        set far $index
      }
      incr index
    }
    lassign [spare_snap_apart $fit_xs $fit_ys [lindex $xs $far] [lindex $ys $far] $cxs $cys $spacing] cx cy
    lappend cxs $cx
    lappend cys $cy
    set nearest [lmap x $xs y $ys distance $nearest {expr {min($distance, abs($x - $cx) + abs($y - $cy))}}]
  }

  # Move each centre to the mean of its area
  for {set round 0} {$round < $lloyd_rounds} {incr round} {
    set labels [lindex [spare_assign $xs $ys $cxs $cys] 0]
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
    foreach label $labels x $xs y $ys {
      lset sum_x $label [expr {[lindex $sum_x $label] + $x}]
      lset sum_y $label [expr {[lindex $sum_y $label] + $y}]
      lset members $label [expr {[lindex $members $label] + 1}]
    }
    for {set group 0} {$group < $count} {incr group} {
      set size [lindex $members $group]
      if {$size} {
        lset cxs $group [expr {round([lindex $sum_x $group] / $size)}]
        lset cys $group [expr {round([lindex $sum_y $group] / $size)}]
      }
    }
  }

  # Move each centre halfway to the middle of its area's bounding diamond
  for {set round 0} {$round < $minimax_rounds} {incr round} {
    set labels [lindex [spare_assign $xs $ys $cxs $cys] 0]
    set bounds [dict create]
    foreach label $labels x $xs y $ys {
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      if {![dict exists $bounds $label]} {
        dict set bounds $label [list $u $u $v $v]
      } else {
        lassign [dict get $bounds $label] u0 u1 v0 v1
        dict set bounds $label [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
      }
    }
    dict for {group bound} $bounds {
      lassign $bound u0 u1 v0 v1
      set u [expr {($u0 + $u1) / 2.0}]
      set v [expr {($v0 + $v1) / 2.0}]
      lassign [spare_snap $fit_xs $fit_ys [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]] target_x target_y
      lset cxs $group [expr {round(([lindex $cxs $group] + $target_x) / 2.0)}]
      lset cys $group [expr {round(([lindex $cys $group] + $target_y) / 2.0)}]
    }
  }

  # Snap every centre onto a place where its group fits
  set centres {}
  set taken_xs {}
  set taken_ys {}
  foreach cx $cxs cy $cys {
    lassign [spare_snap_apart $fit_xs $fit_ys $cx $cy $taken_xs $taken_ys $spacing] x y
    lappend centres [list $x $y]
    lappend taken_xs $x
    lappend taken_ys $y
  }
  return $centres
}

# First free site for a run of cells near a centre, or an empty string
# The run keeps the gap free on both of its sides, so it never abuts a tap, a fixed flop or another group.
proc spare_fit {spans row_x0 row_x1 site_width run_width gap centre_x search_sites} {
  set start [expr {round(double($centre_x - $run_width / 2 - $row_x0) / $site_width)}]
  for {set step 0} {$step <= 2 * $search_sites} {incr step} {
    set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    set x [expr {$row_x0 + ($start + $offset) * $site_width}]
    if {$x - $gap < $row_x0 || $x + $run_width + $gap > $row_x1} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span left right
      if {$x - $gap < $right && $x + $run_width + $gap > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

# Place the spare groups
proc place_spares {} {
  global spare_prefix spare_group_count spare_group_rows spare_tie_master spare_gap_sites spare_sample_pitch \
    spare_lloyd_rounds spare_minimax_rounds spare_min_spacing spare_search_sites spare_macro_clearance spare_table report_dir
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepouts [spare_keepouts $block]

  # Find the masters
  set tie_master [$db findMaster [spare_master_name $spare_tie_master]]
  if {$tie_master eq "NULL"} {
    error "spare: no master [spare_master_name $spare_tie_master]"
  }
  set group_size 0
  set row_kinds {}
  foreach kinds $spare_group_rows {
    set masters {}
    foreach kind $kinds {
      set master [$db findMaster [spare_master_name $kind]]
      if {$master eq "NULL"} {
        error "spare: no master [spare_master_name $kind]"
      }
      lappend masters [list $kind $master]
      incr group_size
    }
    lappend row_kinds $masters
  }
  if {[llength [lsearch -all [concat {*}$spare_group_rows] $spare_tie_master]] != 1} {
    error "spare: every group needs exactly one $spare_tie_master"
  }

  # Collect the rows and the fixed cells in them
  # The tap insertion cut the rows at the macros, so the holes between the pieces of a row count as taken. Placed
  # logic does not count, because legalization moves it off the spares.
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    lappend row_ys $row_y
    lappend pieces($row_y) [list [$box xMin] [$box xMax]]
    set row_orient($row_y) [$row getOrient]
  }
  set row_ys [lsort -integer -unique $row_ys]
  foreach row_y $row_ys {
    set sorted [lsort -integer -index 0 $pieces($row_y)]
    set row_x0($row_y) [lindex $sorted 0 0]
    set row_x1($row_y) [lindex $sorted end 1]
    set spans($row_y) {}
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
      lappend spans($row_y) [list [lindex $left 1] [lindex $right 0]]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row_y $row_ys {
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        lappend spans($row_y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    foreach row_y $row_ys {
      if {$row_y < $y1 && $row_y + $row_height > $y0} {
        lappend spans($row_y) [list $x0 $x1]
      }
    }
  }

  # Keep the samples where a whole group fits within half a sample pitch
  # Between the reduction-bus strips and the macro halos the rows leave no run as long as a group's, so centres
  # there would only push their groups aside. Centres also keep a clearance outside the halos, where the macro
  # pins take their hold buffers.
  set gap [expr {$spare_gap_sites * $site_width}]
  set row_count [llength $row_ys]
  set rows_needed [llength $row_kinds]
  set run_widths {}
  foreach masters $row_kinds {
    set run_width [expr {([llength $masters] - 1) * $gap}]
    foreach item $masters {
      set run_width [expr {$run_width + [[lindex $item 1] getWidth]}]
    }
    lappend run_widths $run_width
  }
  set widest [tcl::mathfunc::max {*}$run_widths]
  set pitch [expr {round($spare_sample_pitch * $dbu)}]
  lassign [spare_samples $core $keepouts $pitch] free_xs free_ys
  set reach [expr {$pitch / 2 / $site_width}]
  set clearance [expr {round($spare_macro_clearance * $dbu)}]
  set xs {}
  set ys {}
  foreach x $free_xs y $free_ys {
    set near_macro 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
        set near_macro 1
        break
      }
    }
    if {$near_macro} {
      continue
    }
    set base [expr {($y - [lindex $row_ys 0]) / $row_height}]
    if {$base + $rows_needed > $row_count} {
      continue
    }
    set fits 1
    foreach row_y [lrange $row_ys $base [expr {$base + $rows_needed - 1}]] {
      if {[spare_fit $spans($row_y) $row_x0($row_y) $row_x1($row_y) $site_width $widest $gap $x $reach] eq ""} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend xs $x
      lappend ys $y
    }
  }

  # Spread the centres
  set start [clock milliseconds]
  set centres [spare_centres $free_xs $free_ys $xs $ys $core $spare_group_count $spare_lloyd_rounds \
    $spare_minimax_rounds [expr {round($spare_min_spacing * $dbu)}]]
  puts [format "spare: %d centres spread over %d free samples of %.2f um, %d of them with room for a group, in %.1f s" \
    [llength $centres] [llength $free_xs] $spare_sample_pitch [llength $xs] [expr {([clock milliseconds] - $start) / 1e3}]]

  # Number the groups from south-west to north-east
  set centres [lsort -integer -index 0 $centres]
  set centres [lsort -integer -index 1 $centres]

  # Lay each group into the nearest pair of rows with room at its centre
  set table [open $spare_table w]
  puts $table "group\tinstance\tmaster\tx_um\ty_um\torient"
  set report [open $report_dir/spare_groups.rpt w]
  puts $report [format "%-5s %9s %9s %9s %9s %9s %9s %6s" group centre_x centre_y x_low y_low x_high y_high cells]
  set group 0
  set total_area 0.0
  set group_centres {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set base [expr {max(0, min($row_count - $rows_needed, ($centre_y - [lindex $row_ys 0]) / $row_height))}]
    set placed ""
    for {set shift 0} {$shift < 40 && $placed eq ""} {incr shift} {
      foreach candidate [list [expr {$base + $shift}] [expr {$base - $shift}]] {
        if {$candidate < 0 || $candidate + $rows_needed > $row_count || $placed ne ""} {
          continue
        }
        set plan {}
        set row_y_index $candidate
        foreach masters $row_kinds run_width $run_widths {
          set row_y [lindex $row_ys $row_y_index]
          incr row_y_index
          set x [spare_fit $spans($row_y) $row_x0($row_y) $row_x1($row_y) $site_width $run_width $gap \
            $centre_x $spare_search_sites]
          if {$x eq ""} {
            set plan {}
            break
          }
          lappend plan [list $row_y $x $masters]
        }
        if {[llength $plan] == $rows_needed} {
          set placed $plan
        }
      }
    }
    if {$placed eq ""} {
      error [format "spare: no room for group %d near %.3f %.3f" $group [expr {$centre_x / double($dbu)}] \
        [expr {$centre_y / double($dbu)}]]
    }

    # Make the tie net and the cells
    set label [format "%s%02d" $spare_prefix $group]
    set tie_net [odb::dbNet_create $block ${label}_tie]
    set counts [dict create]
    set cells {}
    foreach row_plan $placed {
      lassign $row_plan row_y x masters
      foreach item $masters {
        lassign $item kind master
        set tag [spare_tag $kind]
        set name ${label}_${tag}_[expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
        dict incr counts $tag
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $row_orient($row_y)
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        lappend spans($row_y) [list $x [expr {$x + [$master getWidth]}]]
        lappend cells $inst
        set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        puts $table [format "%d\t%s\t%s\t%.3f\t%.3f\t%s" $group $name [$master getName] [expr {$x / double($dbu)}] \
          [expr {$row_y / double($dbu)}] $row_orient($row_y)]
        set x [expr {$x + [$master getWidth] + $gap}]
      }
    }

    # Tie every input to the group's tie cell and leave every output open
    # The flop is held like the gates, so its clock pin sits on the tie net until an ECO moves it to a clock leaf.
    # Gates and tie cells are kept from repair, which rebuilds or removes cells that drive nothing. The flops stay
    # free, because the tree builder stops on a flop that is kept.
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$inst getMaster] eq $tie_master && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {[$inst getMaster] ne $tie_master && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    set boxes [lmap inst $cells {$inst getBBox}]
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend group_centres [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
    puts $report [format "%-5d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %6d" $group [expr {$centre_x / double($dbu)}] \
      [expr {$centre_y / double($dbu)}] [expr {$low_x / double($dbu)}] [expr {$low_y / double($dbu)}] \
      [expr {$high_x / double($dbu)}] [expr {$high_y / double($dbu)}] [llength $cells]]
    incr group
  }
  close $table

  # Measure how far the free area lies from the middle of the nearest group
  set fine [expr {$pitch / 2}]
  lassign [spare_samples $core $keepouts $fine] fine_xs fine_ys
  set distances [lsort -integer [lindex [spare_assign $fine_xs $fine_ys [lmap centre $group_centres {lindex $centre 0}] \
    [lmap centre $group_centres {lindex $centre 1}]] 1]]
  set sample_count [llength $distances]
  set longest [expr {[lindex $distances end] / double($dbu)}]
  set share [expr {[lindex $distances [expr {int(0.95 * ($sample_count - 1))}]] / double($dbu)}]
  set mean [expr {[tcl::mathop::+ {*}$distances] / double($sample_count) / $dbu}]
  set free_area [expr {$sample_count * double($fine) * $fine / $dbu / $dbu}]

  # Measure the spacing to the nearest other group
  set spacings {}
  foreach centre $group_centres {
    lassign $centre x y
    set nearest ""
    foreach other $group_centres {
      lassign $other other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance > 0 && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
      }
    }
    lappend spacings [expr {$nearest / double($dbu)}]
  }
  set lines [list \
    [format "%d groups of %d cells, %d cells, %.1f um2" $group $group_size [expr {$group * $group_size}] $total_area] \
    [format "free area %.0f um2, %.1f um2 a group" $free_area [expr {$free_area / $group}]] \
    [format "nearest group within %.1f um of every free point, within %.1f um of 95%%, %.1f um on average" \
      $longest $share $mean] \
    [format "nearest other group %.1f to %.1f um away, %.1f um on average" [tcl::mathfunc::min {*}$spacings] \
      [tcl::mathfunc::max {*}$spacings] [expr {[tcl::mathop::+ {*}$spacings] / [llength $spacings]}]]]
  puts $report "distances are Manhattan, to the middle of a group"
  foreach line $lines {
    puts $report $line
    puts "spare: $line"
  }
  close $report
  puts "spare: groups in $report_dir/spare_groups.rpt, cells in $spare_table"
}

# Place the groups and connect their supply pins
place_spares
global_connect
