# Timing model of one corner
source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/6_final.odb

# Load one corner only
# With several corners loaded, a written model took the slow clock-to-output at the fast corner too.
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# Read the constraints without the port drivers
# write_timing_model adds each port's driver delay to its arcs, 42 ps on clk at SS, which moved
# every clock-to-output and hold arc late. set_drive 0 does not take a driving cell off, so the
# command that set_driving_cell calls is skipped while the file is read.
rename ::sta::set_drive_cell_cmd ::sta::views_set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {args} {}
read_sdc constraints/ifs_func.sdc
rename ::sta::set_drive_cell_cmd {}
rename ::sta::views_set_drive_cell_cmd ::sta::set_drive_cell_cmd
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
