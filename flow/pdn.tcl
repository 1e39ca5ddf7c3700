# Power grid

source [file join [file dirname [info script]] config.tcl]
load_stage floorplan slow
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free window centres on M6 and M7
# Every strap whose riser passes M6 and M7 is centred between two reserved tracks, where a single-cut
# riser keeps the wide-metal spacing to both.
proc free_window_centre {layer_name near} {
  global reserved_track_period
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridY] 0]
  } else {
    set origin [lindex [$grid getGridX] 0]
  }
  set period [expr {$reserved_track_period * [$layer getPitch]}]
  set first [expr {$origin + $period / 2}]
  set count [expr {round(($near * 1e3 - $first) / double($period))}]
  return [expr {($first + $count * $period) / 1e3}]
}

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / 1e3}]
set core_y0 [expr {[$core_box yMin] / 1e3}]
set window_pitch [expr {$reserved_track_period * [[$tech findLayer M6] getPitch] / 1e3}]

# Offsets count to the strap centre from the core edge
set m5_offset [expr {[free_window_centre M7 [expr {$core_x0 + 1.0}]] - $core_x0}]
set m5_spacing [expr {$window_pitch - $m5_strap_width}]
set m8_offset [expr {[free_window_centre M6 [expr {$core_y0 + 2.0}]] - $core_y0}]
set m8_spacing [expr {$m8_bundle_size * $window_pitch - $m8_strap_width}]
puts [format "pdn: M5 straps from %.3f um, M8 bundles of %d from %.3f um" $m5_offset $m8_bundle_size $m8_offset]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
for {set strap 0} {$strap < $m8_bundle_size} {incr strap} {
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing \
    -pitch $m8_bundle_pitch -offset [expr {$m8_offset + $strap * $window_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_width \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Rise from M5 to M8 through single cuts
# Generated via arrays on M6 and M7 would be wide metal and need 72 nm to a reserved track, so each
# riser is one default via a level. The cut pitch rule for M6 to M7 arrays does not arise.
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias $riser_vias -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the macro supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Build
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# Give M8 and M9 their resistance
set_flow_rc

# Check
check_power_grid -net VDD
check_power_grid -net VSS

# Save
save_stage pdn
