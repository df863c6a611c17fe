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

# Read the constraints without the port drivers and loads
# write_timing_model adds each port's driver delay to its arcs, 42 ps on clk at SS, which moved
# every clock-to-output and hold arc late. set_drive 0 does not take a driving cell off, so the
# command that set_driving_cell calls is skipped while the file is read.
# The output loads are skipped too, because the constraints time the block while they are read
# and the reduced parasitics of each output net then keep the 4 fF. write_timing_model takes the
# loads off and subtracts the driver's delay at the net's own capacitance only, so every
# clock-to-output arc counted the 4 fF twice (10 ps at SS).
set skipped {set_drive_cell_cmd set_port_ext_pin_cap}
foreach command $skipped {
  rename ::sta::$command ::sta::views_$command
  proc ::sta::$command {args} {}
}
read_sdc constraints/ifs_func.sdc
foreach command $skipped {
  rename ::sta::$command {}
  rename ::sta::views_$command ::sta::$command
}
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
