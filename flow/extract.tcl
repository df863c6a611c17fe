# Extract a routed database for the repair that follows it (EXTRACT_STAGE names it)
# This session writes only the SPEF: extraction drops the router's patches from the database in
# memory, and the repair stage reads the database from the file.
source [file dirname [info script]]/settings.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_3_fill"}]
read_db $build_dir/$stage.odb
source [file dirname [info script]]/stage_timing.tcl
extract_spef $build_dir/$stage.spef
