# Placed timing of one mode
source [file dirname [info script]]/settings.tcl
read_db $build_dir/3_place.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl

set mode $::env(MODE)
read_constraints $mode
check_constraints $mode
estimate_parasitics -placement
report_mode $mode placed
report_paths $mode
