# Functional ECO settings

# The ECO runs in the patched source copy, so the flow settings there point at the copy's synthesis and build
# folders, while the start database and its scan table come from the start layout (ECO_START_DIR in the Makefile).
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow stage_procs.tcl]

foreach variable {ECO_START_DB ECO_START_SCAN ECO_PLAN} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "eco: $variable must name an existing file"
    exit 1
  }
}
set start_db $::env(ECO_START_DB)
set start_scan_table $::env(ECO_START_SCAN)
set plan_file $::env(ECO_PLAN)

# Cell names of the ECO
set eco_prefix eco_
set eco_filler_prefix ECOFILL_

# Saved stages
set import_db $build_dir/eco_import.odb
set repair_db $build_dir/eco_repair.odb
set changes_file $build_dir/eco_changes.tsv
set repair_changes_file $build_dir/eco_repair_changes.tsv

# Metal-only change on the spare cells
set spares_db $build_dir/eco_spares.odb
