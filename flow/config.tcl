# Layout flow settings

# Design and files
set design_name spgemm_engine
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Pick the outline
# Each outline has its own settings file and build folder, and every stage reads the same scripts.
set flow_outline standard
if {[info exists ::env(FLOW_OUTLINE)]} {
  set flow_outline $::env(FLOW_OUTLINE)
}
set outline_file [file join [file dirname [info script]] outline_$flow_outline.tcl]
if {![file exists $outline_file]} {
  error "config: no settings for outline $flow_outline"
}
set outline_dir $project_dir/build/$flow_outline
set build_dir $outline_dir/flow
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set netlist_file $project_dir/build/synth/spgemm_engine.v
set sdc_file $project_dir/constraints/func.sdc

# Threads
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeregfile_128x64}

# Liberty by corner
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT
proc corner_liberty {corner} {
  global lib_dir corner_code macro_masters
  set code $corner_code($corner)
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                   OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                   SEQ_${vt}_${code}_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  # The fakeram views are typical only, so every corner reads the same file
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# Read technology and cells
proc read_flow_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc read_flow_liberty {corner} {
  foreach lib [corner_liberty $corner] {
    read_liberty $lib
  }
}

# Floorplan
set place_site asap7sc7p5t
set die_aspect_ratio 1.3
set core_margin 2.16
set macro_y_grid 2.16
set macro_x_grid 0.432
set macro_halo 2.16
set strip_clearance 2.16

# Options of the setup repairs of the tree and routing stages
set setup_repair_options {}

# Skew limit of the clock tree, in ps
set clock_max_skew 50

# Tree levels from the leaf buffer up to the net that clocks each macro clock gate, by macro master
set macro_gate_levels {default 2}

# Clock buffer between the tree and each macro clock gate, by macro master, where the gate's net is too early
set macro_gate_buffers {}

# Cells that the final stage moves after the first moves are routed, by outline
set last_fix_moves {}
set last_fix_moves_late {}

# Pick the port budgets' reference register again once the stage has wires
# The reference is the register nearest the mean clock arrival, which the SDC picks as it is read. A stage read
# from its database reads the SDC before the wires are estimated, so the pick then rests on no wires at all.
set port_reference_on_wires 0

# Outline, macro arrangement and grid pitches
# A derivative with other memories names its own netlist and macro masters there.
source $outline_file
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Manufacturability rules
set reserved_layers {M6 M7}
set reserved_track_period 4
set padding_sites 1
set padding_min_signal_pins 5
set clock_trunk_layers M6-M7
set clock_trunk_ndr clock_trunk

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M6
set pin_depth 0.5

# Taps and fillers
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set filler_masters {}
foreach vt $vt_tags {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${kind}_ASAP7_75t_$vt
  }
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set power_pin_layers {M8 M9}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 2.56
set m8_strap_width 0.12
set m8_bundle_size 2
set m8_bundle_pitch 5.12
set m9_strap_width 1.6
set m9_strap_pitch 10.24
set riser_vias {VIA56 VIA67 VIA78}
set cut_pitch_m8_m9 0.114

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Delay cells for hold repair
# The xp pattern above bars them too. They are freed around each hold repair only, where they gave the same
# slack with two thirds of the cells and 56% of the area of the BUFx2 and BUFx4 picked otherwise.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Spare cells
# A group fills two rows, the first in the row of its centre and the second above it. Each row starts and ends
# with a cell of fewer than five signal pins, so that placed neighbours need no padding against the group.
set spare_prefix spare_
set spare_group_count 38
set spare_vt R
set spare_group_rows {
  {INVx2 NAND2x1 AOI22x1 TIELOx1 SDFHx1 NOR2x1}
  {BUFx2 NAND2x1 OAI22x1 XOR2x1 AO22x1 NOR2x1 INVx2}
}
set spare_tie_master TIELOx1
set spare_gap_sites 1
set spare_macro_clearance 4.32
set spare_sample_pitch 2.16
set spare_lloyd_rounds 10
set spare_minimax_rounds 20
set spare_min_spacing 6.48
set spare_search_sites 400
set spare_table $build_dir/spares.tsv

# Master of a spare kind
proc spare_master_name {kind} {
  global spare_vt
  return ${kind}_ASAP7_75t_$spare_vt
}

# Macro boxes grown by the halo, as {x0 y0 x1 y1} in database units
proc spare_keepouts {block} {
  global macro_halo
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# Wire parasitics
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Set M8 and M9 from the extraction rules, because the kit gives them no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Scan twin of a plain flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Signal pins of a master
proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[lsearch {SIGNAL CLOCK} [$mterm getSigType]] >= 0} {
      incr count
    }
  }
  return $count
}

# Pad every core master with five or more signal pins
proc apply_cell_padding {} {
  global padding_sites padding_min_signal_pins
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[signal_pin_count $master] >= $padding_min_signal_pins} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  puts "padding: $padding_sites site each side on [llength $padded] masters with $padding_min_signal_pins or more signal pins"
  return $padded
}

# Read a saved stage
proc load_stage {stage corner} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_flow_liberty $corner
}

# Save a stage
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "saved $build_dir/$stage.odb and $stage.def"
}
