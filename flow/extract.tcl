# Extract the routed and filled database for the routed repair
# This session writes only the SPEF: extraction drops the router's patches from the database in
# memory, and the repair stage reads the database from the file.
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_3_fill.odb
source [file dirname [info script]]/stage_timing.tcl
extract_spef $build_dir/5_3_fill.spef
