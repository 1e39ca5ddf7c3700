# Hold cells by timing end

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow stage_procs.tcl]

# Read the final database with its extraction
set db_file $build_dir/eco.odb
set spef_file $build_dir/final.spef
if {[info exists ::env(HOLD_DB)]} {
  set db_file [file normalize $::env(HOLD_DB)]
}
if {[info exists ::env(HOLD_SPEF)]} {
  set spef_file [file normalize $::env(HOLD_SPEF)]
}
set out_file $report_dir/hold_cells.tsv
if {[info exists ::env(HOLD_OUT)]} {
  set out_file [file normalize $::env(HOLD_OUT)]
}
# Estimate the wires of a stage before routing
# HOLD_SPEF=placement times a tree or global-route stage on wires estimated from placement.
set estimate [expr {$spef_file eq [file normalize placement]}]
foreach required [expr {$estimate ? [list $db_file] : [list $db_file $spef_file]}] {
  if {![file exists $required]} {
    puts "hold_cells: FAIL $required is missing"
    exit 1
  }
}
read_stage_scenes $db_file
set_flow_rc
if {$estimate} {
  estimate_parasitics -placement
  puts "hold_cells: wires estimated from placement"
} else {
  read_spef $spef_file
}
pick_port_reference
set block [ord::get_db_block]

# Find the cells of hold repair
set hold_insts {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_insts $inst
  }
}
puts "hold_cells: [llength $hold_insts] hold cells in [file tail $db_file]"

# Follow a hold cell through other hold cells to the pins it serves
proc served_pins {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]]} {
          lappend queue $load_inst
        } else {
          lappend found "[$load_inst getName]/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend found "port:[$bterm getName]"
      }
    }
  }
  return $found
}

# Map each served pin to its timing ends
set cell_pins [dict create]
set pin_ends [dict create]
foreach inst $hold_insts {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set pins [served_pins $inst]
  dict set cell_pins [$inst getName] [list [$master getName] $area $pins]
  foreach pin $pins {
    if {[dict exists $pin_ends $pin]} {
      continue
    }
    if {[string match port:* $pin]} {
      dict set pin_ends $pin [list $pin]
      continue
    }
    set served_master [[$block findInst [file dirname $pin]] getMaster]
    if {[$served_master isSequential] || [$served_master isBlock]} {
      dict set pin_ends $pin [list $pin]
    } else {
      set ends {}
      foreach end [get_fanout -from [get_pins $pin] -endpoints_only] {
        lappend ends [get_full_name $end]
      }
      dict set pin_ends $pin $ends
    }
  }
}

# Take the worst hold path of each end at the fast corner in both modes
# Output ports are ends too: their hold check counts from the clock arrival that the port budget refers to. The skew is the capture clock arrival less the launch arrival. A path's slack comes in the libraries' unit
# (ps), while its skew method gives seconds.
# An end is a port when it is named port:NAME or has no instance part.
proc end_port {end} {
  if {[string match port:* $end]} {
    return [string range $end 5 end]
  }
  if {[string first / $end] < 0} {
    return $end
  }
  return ""
}
set end_pins {}
dict for {pin ends} $pin_ends {
  foreach end $ends {
    set port [end_port [string map {\\ {}} $end]]
    if {$port ne ""} {
      lappend end_pins [get_ports $port]
    } else {
      lappend end_pins [get_pins $end]
    }
  }
}
# The skew of a path to an output port: the late clock arrival at the pin that the port budget refers to, with the
# reconvergence credit, less the early arrival at the launching register's clock pin (both in ps), since the timer
# gives such a path no skew of its own
proc port_skew {path start} {
  if {[get_property $start is_port]} {
    return -
  }
  set launch [get_pins -quiet "[get_full_name [get_property $start instance]]/CLK"]
  if {![llength $launch]} {
    return -
  }
  set capture [expr {([$path target_clk_delay] + [$path crpr]) * 1e12}]
  return [expr {$capture - [get_property $launch arrival_min_rise]}]
}
set end_paths [dict create]
foreach scene {fast_func fast_shift} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to $end_pins -group_path_count 1000000 \
    -endpoint_path_count 1]
  puts "hold_cells: $scene, [llength $paths] ends"
  foreach path $paths {
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {[dict exists $end_paths $end] && [lindex [dict get $end_paths $end] 1] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    set start_kind register
    if {[get_property $start is_port]} {
      set start_kind port
    } elseif {[get_property [get_property $start instance] is_macro]} {
      set start_kind macro
    }
    set skew [expr {-[$path clk_skew] * 1e12}]
    if {[get_property [get_property $path endpoint] is_port]} {
      set skew [port_skew $path $start]
    }
    dict set end_paths $end [list $scene $slack [get_full_name $start] $start_kind $skew]
  }
}

# Write one line per hold cell and end
set channel [open $out_file w]
puts $channel [join {cell master area_um2 pin end end_master scene slack_ps start start_kind skew_ps} \t]
dict for {name record} $cell_pins {
  lassign $record master area pins
  if {![llength $pins]} {
    puts $channel [join [list $name $master $area - - unconnected - - - - -] \t]
  }
  foreach pin $pins {
    if {![llength [dict get $pin_ends $pin]]} {
      set pin_master [[[$block findInst [file dirname $pin]] getMaster] getName]
      puts $channel [join [list $name $master $area $pin - $pin_master - - - - -] \t]
    }
    foreach end [dict get $pin_ends $pin] {
      set end [string map {\\ {}} $end]
      set timing {- - - - -}
      set key $end
      if {[end_port $end] ne ""} {
        set key [end_port $end]
      }
      if {[dict exists $end_paths $key]} {
        set timing [dict get $end_paths $key]
      }
      # An end without an instance part is a port of the block
      set end_master port
      set end_inst NULL
      if {![string match port:* $end] && [string first / $end] >= 0} {
        set end_inst [$block findInst [file dirname $end]]
      }
      if {$end_inst ne "NULL"} {
        set end_master [[$end_inst getMaster] getName]
      }
      puts $channel [join [list $name $master $area $pin $end $end_master {*}$timing] \t]
    }
  }
}
close $channel
puts "hold_cells: wrote $out_file"
