# Timing of one mode after the tree or after routing
source [file dirname [info script]]/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build_dir/[dict get {cts 4_3_post_cts.odb final 6_final.odb} $stage]
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

# Estimate or extract parasitics
if {$stage eq "cts"} {
  set_wire_rc -clock -layers [list $min_clock_layer $max_signal_layer]
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

set ::clock_tree_built 1
read_constraints $mode
check_constraints $mode
report_corners $mode $stage
file copy -force $report_dir/${stage}_${mode}_setup.rpt $report_dir/${stage}_$mode.rpt
