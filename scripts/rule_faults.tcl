# Broken copies of the routed layout for the rule check
# Writes two copies of the routed DEF into RULE_FAULT_DIR, each with one fault that the rule check must report:
#   trunk.def    the M6 and M7 wires of a clock trunk net that carries a macro clock gate and tree buffers are
#                moved to M4 and M5, so the net runs below M6 far from its pins
#   padding.def  a cell with five or more signal pins is moved against the tap or end cap on its left
# The names of the broken net and the moved cell are written to faults.txt for the check's reports to be matched.

source [file join [file dirname [info script]] .. flow config.tcl]

set routed_def $build_dir/final.def
set fault_dir $::env(RULE_FAULT_DIR)
file mkdir $fault_dir
read_flow_lefs
read_def $routed_def
set block [ord::get_db_block]

# Macro clock gates, as the drivers of the macro clock pins
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend gates [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
}

# Trunk fault: the first net on the trunk rule that feeds both a macro clock gate and tree buffers
set trunk_net ""
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_ndr} {
    continue
  }
  set has_gate 0
  set has_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[lsearch -exact $gates [$iterm getInst]] >= 0} {
      set has_gate 1
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set has_buffer 1
    }
  }
  if {$has_gate && $has_buffer} {
    set trunk_net [$net getName]
    break
  }
}
if {$trunk_net eq ""} {
  puts "rule_faults: no trunk net carries both a macro clock gate and buffers"
  exit 1
}
write_def $fault_dir/trunk_source.def

# Padding fault: the first cell with five or more signal pins that has a tap as its left neighbour with free sites
# between them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || [lsearch $filler_masters [$master getName]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved ""
dict for {row_y members} $by_row {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member left right inst
    if {$previous ne ""} {
      lassign $previous previous_left previous_right previous_inst
      if {[[$previous_inst getMaster] getType] eq "CORE_WELLTAP" && $left - $previous_right >= $site_width &&
          [signal_pin_count [$inst getMaster]] >= $padding_min_signal_pins && [$inst getPlacementStatus] ne "LOCKED"} {
        set gap [expr {$left - $previous_right}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $gap}] $y
        set moved [list [$inst getName] [$previous_inst getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
        break
      }
    }
    set previous $member
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "rule_faults: no padded cell stands beside a tap with a free site"
  exit 1
}
write_def $fault_dir/padding.def

# Move the trunk net's M6 and M7 wires two layers down in its copy
set source [open $fault_dir/trunk_source.def r]
set target [open $fault_dir/trunk.def w]
set in_net 0
set lowered 0
while {[gets $source line] >= 0} {
  if {[regexp {^    - (\S+) } $line -> name]} {
    set in_net [expr {$name eq $trunk_net}]
  }
  if {$in_net && [regexp {^(\s+(?:\+ ROUTED|NEW) )M([67])( (?:TAPER )?\( \S+ \S+ \) \( \S+ \S+ \).*)$} $line -> head layer tail]} {
    set line "${head}M[expr {$layer - 2}]$tail"
    incr lowered
  }
  puts $target $line
  if {$in_net && [string match {*;} $line]} {
    set in_net 0
  }
}
close $source
close $target
file delete $fault_dir/trunk_source.def
if {$lowered == 0} {
  puts "rule_faults: net $trunk_net has no M6 or M7 wire to move"
  exit 1
}

set faults [open $fault_dir/faults.txt w]
puts $faults "trunk $trunk_net"
puts $faults "padding [lindex $moved 1] [lindex $moved 0]"
close $faults
puts [format "rule_faults: trunk.def has %d M6 and M7 wires of net %s moved to M4 and M5" $lowered $trunk_net]
puts [format "rule_faults: padding.def has cell %s moved %.3f um west against tap %s" [lindex $moved 0] \
  [lindex $moved 2] [lindex $moved 1]]
exit 0
