# Spare cell check

source [file join [file dirname [info script]] .. flow config.tcl]

set def_file $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file [file normalize $::env(CHECK_DEF)]
}
if {[info exists ::env(CHECK_SPARE_TABLE)]} {
  set spare_table [file normalize $::env(CHECK_SPARE_TABLE)]
}
if {[info exists ::env(CHECK_REPORT_DIR)]} {
  set report_dir $::env(CHECK_REPORT_DIR)
  file mkdir $report_dir
}

# Check the inputs
foreach path [list $def_file $spare_table] {
  if {![file exists $path]} {
    puts "spare: FAIL, $path is missing"
    exit 1
  }
}

# Read the routed design with the typical views
set failures {}
read_flow_lefs
read_flow_liberty typical
read_def $def_file
puts "spare: checking $def_file against $spare_table"
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tie_name [spare_master_name $spare_tie_master]

# Read the pins that an ECO has connected
# A used spare keeps its place, and each input that the ECO does not name stays on the tie net.
set used_pins [dict create]
if {[info exists ::env(CHECK_SPARE_USED)]} {
  set used_file [file normalize $::env(CHECK_SPARE_USED)]
  if {![file exists $used_file]} {
    puts "spare: FAIL, $used_file is missing"
    exit 1
  }
  set channel [open $used_file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name pin net
    dict set used_pins $name $pin $net
  }
  close $channel
  puts "spare: [dict size $used_pins] spares used by the ECO in $used_file"
}

# Read the table
set channel [open $spare_table r]
gets $channel
set expected [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] group name master x y orient
  dict set expected $name [list $group $master $x $y $orient]
}
close $channel

# Compare every spare with its row of the table
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  dict set found $name $inst
  if {![dict exists $expected $name]} {
    lappend failures "$name is not in the table"
    continue
  }
  lassign [dict get $expected $name] group master x y orient
  lassign [$inst getLocation] inst_x inst_y
  set place [format "%.3f %.3f %s" [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] [$inst getOrient]]
  if {[[$inst getMaster] getName] ne $master} {
    lappend failures "$name is [[$inst getMaster] getName], not $master"
  }
  if {$place ne "$x $y $orient"} {
    lappend failures "$name stands at $place, not $x $y $orient"
  }
  if {![$inst isFixed]} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
}
dict for {name row} $expected {
  if {![dict exists $found $name]} {
    lappend failures "$name is missing"
  }
}

# Check the ties, the open outputs and the supply
set groups [dict create]
dict for {name inst} $found {
  if {[dict exists $expected $name]} {
    dict lappend groups [lindex [dict get $expected $name] 0] $inst
  }
}
dict for {group insts} $groups {
  set ties [lmap inst $insts {expr {[[$inst getMaster] getName] eq $tie_name ? $inst : [continue]}}]
  if {[llength $ties] != 1} {
    lappend failures "group $group has [llength $ties] tie cells"
    continue
  }
  set tie_net [[lindex [lmap iterm [[lindex $ties 0] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$tie_net eq "NULL"} {
    lappend failures "group $group has no tie net"
    continue
  }
  set tied 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      switch -- [$mterm getSigType] {
        POWER {
          if {$net eq "NULL" || [$net getSigType] ne "POWER"} {
            lappend failures "$pin is not on a power net"
          }
        }
        GROUND {
          if {$net eq "NULL" || [$net getSigType] ne "GROUND"} {
            lappend failures "$pin is not on a ground net"
          }
        }
        default {
          if {$inst in $ties} {
            continue
          }
          set name [$inst getName]
          if {[dict exists $used_pins $name [$mterm getName]]} {
            set wanted [dict get $used_pins $name [$mterm getName]]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
              lappend failures "$pin is not on $wanted"
            }
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            if {$net ne $tie_net} {
              lappend failures "$pin is not on the tie net of group $group"
            } else {
              incr tied
            }
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend failures "$pin drives [$net getName]"
          }
        }
      }
    }
  }
  if {[llength [$tie_net getITerms]] != $tied + 1 || [llength [$tie_net getBTerms]]} {
    lappend failures "tie net [$tie_net getName] of group $group has loads outside the group"
  }
}

# Keep the spares clear of the macro halos
foreach box [spare_keepouts $block] {
  lassign $box x0 y0 x1 y1
  dict for {name inst} $found {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend failures "$name lies under a macro or its halo"
    }
  }
}

# Count the cost by master
set by_master [dict create]
set area 0.0
dict for {name inst} $found {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $report_dir/spare_cost.rpt w]
puts $report [format "%-22s %6s" master cells]
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "%-22s %6d" $master [dict get $by_master $master]]
}

# Sum the leakage at the typical corner
# Leakage follows the tied input states, which the timer takes from the tie cells.
set power_file $report_dir/spare_power.rpt
report_power -instances [get_cells ${spare_prefix}*] -digits 4 > $power_file
set leakage 0.0
set channel [open $power_file r]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [string match ${spare_prefix}* [lindex $fields 4]]} {
    set leakage [expr {$leakage + [lindex $fields 2]}]
  }
}
close $channel
report_power -digits 4 > $report_dir/spare_power_block.rpt
set cell_leakage 0.0
set channel [open $report_dir/spare_power_block.rpt r]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] in {Sequential Combinational}} {
    set cell_leakage [expr {$cell_leakage + [lindex $fields 3]}]
  }
}
close $channel
if {$cell_leakage <= 0} {
  lappend failures "no standard-cell leakage in $report_dir/spare_power_block.rpt"
  set cell_leakage 1.0
}
set summary [format "%d spare cells, %.1f um2, leakage %.3f nW at the typical corner, %.3f%% of the standard cells' %.2f uW" \
  [dict size $found] $area [expr {$leakage * 1e9}] [expr {100 * $leakage / $cell_leakage}] [expr {$cell_leakage * 1e6}]]
puts $report $summary
close $report
puts "spare: $summary (report $report_dir/spare_cost.rpt)"

# Sum up
if {[dict size $found] == 0} {
  lappend failures "no spare cells"
}
foreach failure [lrange $failures 0 19] {
  puts "spare:   $failure"
}
if {[llength $failures]} {
  puts "spare: FAIL, [llength $failures] problems"
  exit 1
}
if {[dict size $used_pins]} {
  puts "spare: PASS, [dict size $found] spare cells as placed, [dict size $used_pins] of them connected as the ECO lists and\
    the rest tied and open"
} else {
  puts "spare: PASS, [dict size $found] spare cells as placed, tied and open"
}
exit 0
