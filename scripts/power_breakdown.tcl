# Power and cells by class

source [file join [file dirname [info script]] .. flow config.tcl]

# Inputs
# POWER_DIR is the output folder of a sign-off power run, whose extraction, port loads and workload activity are
# read so that the figures here add up to sign-off's own.
foreach variable {POWER_DIR BREAKDOWN_DEF BREAKDOWN_OUT} {
  if {![info exists ::env($variable)]} {
    puts "power_breakdown: FAIL $variable is not set"
    exit 1
  }
}
set power_dir [file normalize $::env(POWER_DIR)]
set def_file [file normalize $::env(BREAKDOWN_DEF)]
set out_file [file normalize $::env(BREAKDOWN_OUT)]
set spef_file $power_dir/parasitics/TT.spef
set ports_sdc $power_dir/power/ports.sdc
set activity_file $power_dir/activity/activity.tcl
set macro_libs [lsort [glob -nocomplain $power_dir/power/macro*.lib]]
foreach required [list $def_file $spef_file $ports_sdc $activity_file] {
  if {![file exists $required]} {
    puts "power_breakdown: FAIL $required is missing"
    exit 1
  }
}
if {[llength $macro_libs] != [llength $macro_masters]} {
  puts "power_breakdown: FAIL [llength $macro_libs] macro views in $power_dir/power, expected [llength $macro_masters]"
  exit 1
}

# Read the layout, the typical cells and the sign-off macro views
read_flow_lefs
read_def $def_file
foreach lib [corner_liberty typical] {
  if {[lsearch -exact $macro_masters [file rootname [file tail $lib]]] < 0} {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}

# Give the activity file the setters it calls
# It was written for a timer whose setters take transitions per second, and the public command counts per ns.
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $activity_file
set block [ord::get_db_block]

# Find the clock network from the clock ports
# The walk passes buffers, inverters and clock gates and stops at the register and macro clock pins.
set clock_cells [dict create]
set queue {}
foreach port {clk ring_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen_nets [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Class of each instance
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $master]
}
proc flop_output_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [is_register [[[$driver getInst] getMaster] getName]]
}
proc instance_class {inst} {
  global clock_cells
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return fill
  }
  if {[string match TIE* $master]} {
    return tie
  }
  if {[dict exists $clock_cells $name]} {
    return clock_tree
  }
  if {[is_register $master]} {
    return register
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|split|load_slew|port_buffer|input|output)} $name]} {
    return repair_buffer
  }
  if {[string match INV* $master]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [flop_output_net [$input getNet]]} {
      return flop_inverter
    }
  }
  return function
}

# Power of each instance on the workload activity
set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set class [instance_class $inst]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set power {0 0 0 0}
  if {[$sta_inst liberty_cell] ne "NULL"} {
    set power [sta::instance_power $sta_inst $scene]
  }
  lappend rows [list [string map {\\ {}} [get_full_name $sta_inst]] [$master getName] $class $area {*}[lrange $power 0 2]]
  if {$class eq "register"} {
    lappend registers $sta_inst
  }
}

# Register power with its data pins held still
# What is left is the energy of the clock edges at the register clock pins. The pins are listed first, since each
# change of activity drops what the timer knows of the clocks.
set still_pins {}
foreach sta_inst $registers {
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      continue
    }
    lappend still_pins $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_only [dict create]
foreach sta_inst $registers {
  dict set clock_only [string map {\\ {}} [get_full_name $sta_inst]] [lrange [sta::instance_power $sta_inst $scene] 0 2]
}

# Write one row per instance
set out [open $out_file w]
puts $out "instance\tmaster\tclass\tarea_um2\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach row $rows {
  set name [lindex $row 0]
  set clock_part {0 0}
  if {[dict exists $clock_only $name]} {
    set clock_part [lrange [dict get $clock_only $name] 0 1]
  }
  puts $out [join [list {*}$row {*}$clock_part] \t]
}
close $out
puts "power_breakdown: [llength $rows] instances, [llength $registers] registers, [dict size $clock_cells] clock network cells, written to $out_file"
