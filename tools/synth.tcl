# Synthesis of spgemm_engine

set root [file normalize [file join [file dirname [info script]] ..]]

# Parse JSON into dicts and lists
# The interpreter loads no packages and runs no programs, so the design file is read here.
proc json_read {tokens index_name} {
    upvar $index_name index
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
        "\{" {
            set value [dict create]
            while {[lindex $tokens $index] ne "\}"} {
                set key [json_read $tokens index]
                incr index
                dict set value $key [json_read $tokens index]
                if {[lindex $tokens $index] eq ","} {
                    incr index
                }
            }
            incr index
            return $value
        }
        "\[" {
            set value {}
            while {[lindex $tokens $index] ne "\]"} {
                lappend value [json_read $tokens index]
                if {[lindex $tokens $index] eq ","} {
                    incr index
                }
            }
            incr index
            return $value
        }
        null {
            return {}
        }
        default {
            if {[string index $token 0] eq "\""} {
                return [subst -nocommands -novariables [string range $token 1 end-1]]
            }
            return $token
        }
    }
}

# Take a derivative from the design file in SYNTH_DESIGN, with its results in SYNTH_OUT
# Without SYNTH_DESIGN the script reads every file of rtl/ and the four macros of the 14-macro build.
set derivative [expr {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""}]
if {$derivative} {
    if {![info exists ::env(SYNTH_OUT)] || $::env(SYNTH_OUT) eq ""} {
        puts "synth: SYNTH_DESIGN needs SYNTH_OUT, so that build/synth is left alone"
        exit 1
    }
    set design_file [file join $root $::env(SYNTH_DESIGN)]
    set stream [open $design_file]
    set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[-0-9.eE+]+|true|false|null|[][{}:,]} [read $stream]]
    close $stream
    set index 0
    set design [json_read $tokens index]
    foreach key {files macros} {
        if {![dict exists $design $key] || [llength [dict get $design $key]] == 0} {
            puts "synth: $design_file has no \"$key\""
            exit 1
        }
    }
    set out_dir [file join $root $::env(SYNTH_OUT)]
    file mkdir $out_dir
    puts "synth: sources from $design_file, results in $out_dir"
} else {
    set out_dir [file join $root build synth]
    file mkdir $out_dir
    puts "synth: sources in $root/rtl, results in $out_dir"
}

set_thread_count 4

# Read the standard cells at SS, then the macros, whose Liberty is in ns and must not set the units
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_256x34 fakeregfile_128x64}
if {$derivative} {
    set macros [dict get $design macros]
}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Bar cells the layout cannot use
# DFFHQx4 and the other flops below have no scan twin, so the scan swap to SDFH could not reach them. Scan cells and
# clock gates come from layout and from the clock_gate wrapper only. The small xp cells follow the platform's list,
# but for the inverting gates freed below.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Free the inverting gates of xp5 drive and up
# Every flop has only a QN output, and most inverting gates of three or more inputs come in xp sizes alone. With
# these barred, the register's value is inverted behind QN for the AND and OR type gates that read it. Freed, the
# inverting gates read QN directly, and about a quarter of the inverters behind flops go. The xp33 and weaker
# sizes stay barred, because they added cells after placement and lost slack at synthesis.
set inverting_gates {
    NAND2xp5 NAND2xp67 NAND4xp75 NOR2xp67 NOR4xp75 XNOR2xp5 MAJIxp5
    AOI21xp5 AOI22xp5 AOI211xp5 AOI221xp5 AOI31xp67 AOI322xp5
    OAI21xp5 OAI22xp5 OAI211xp5 OAI221xp5 OAI31xp67 O2A1O1Ixp5
}
set freed_cells {}
foreach gate $inverting_gates {
    lappend freed_cells ${gate}_ASAP7_75t_*
}
unset_dont_use $freed_cells

# Read the RTL, package first
if {$derivative} {
    set rtl_files {}
    foreach file [dict get $design files] {
        lappend rtl_files [file join $root $file]
    }
    set rtl_options {}
    if {[dict exists $design inc]} {
        foreach folder [dict get $design inc] {
            lappend rtl_options -include [file join $root $folder]
        }
    }
    if {[dict exists $design defines]} {
        foreach define [dict get $design defines] {
            lappend rtl_options -define $define
        }
    }
    puts "synth: [llength $rtl_files] RTL files in the design file's order, options $rtl_options"
    read_rtl -top spgemm_engine {*}$rtl_options {*}$rtl_files
} else {
    set rtl_files [lsort [glob $root/rtl/*.sv]]
    set package [file join $root rtl spgemm_pkg.sv]
    set rtl_files [linsert [lsearch -all -inline -not -exact $rtl_files $package] 0 $package]
    puts "synth: [llength $rtl_files] RTL files"
    read_rtl -top spgemm_engine {*}$rtl_files
}

# Keep registers as written
# Registers stay one for one with the RTL, with their polarity, so that the equivalence check and the sign-off
# register check can pair them. This costs about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops -keep_macros

# Keep the unit modules for the cell count by unit
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff [file join $root constraints func.sdc]

# Build the core clock for the stage budget
# The uncertainty is raised from 33 to 143 ps (80 ps of skew and 30 ps of clock derate added) while the netlist is
# built, so that each stage has about 800 ps of logic and layout starts with room. The reports use the SDC again.
set_clock_uncertainty -setup 143 [get_clocks clk]

# Keep every clock gate, also those that are always enabled
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Keep the test-mode reset gates as instantiated
set reset_gates [get_cells -hierarchical *u_bypass]
puts "synth: [llength $reset_gates] reset bypass gates kept"
if {[llength $reset_gates] != 2} {
    puts "synth: expected 2 reset bypass gates"
    exit 1
}
set_dont_touch $reset_gates

# Synthesize
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and the reference for the equivalence check
write_netlist -flat -paths $out_dir/spgemm_engine.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record -flat $out_dir/registers.tsv

# Report timing against the stage budget
report_checks -path_count 100000 -format end > $out_dir/budget_ends.rpt
report_wns > $out_dir/budget_wns.rpt

# Report area, cells and timing at SS against the SDC
set_clock_uncertainty -setup 33 [get_clocks clk]
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 1000 -format full > $out_dir/timing_paths.rpt
report_checks -path_count 100000 -format end > $out_dir/timing_ends.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# Count the threshold flavours
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set standard [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set share [expr {$standard ? 100.0 * [dict get $counts SLVT] / $standard : 0.0}]
set summary [open $out_dir/vt_share.rpt w]
dict for {flavour count} $counts {
    puts $summary [format "%-6s %8d" $flavour $count]
}
puts $summary [format "SLVT share %.1f%% of %d standard cells" $share $standard]
close $summary
puts [format "synth: %d standard cells, SLVT %.1f%%" $standard $share]
report_results

# Stop on an SLVT share over the limit of 28%
# Synthesis has no bound on one flavour, so the share is checked here and the run fails above it.
if {$share > 28.0} {
    puts "synth: SLVT share over 28%"
    exit 1
}
