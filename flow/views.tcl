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
read_sdc constraints/ifs_func.sdc

# Take the driving cells off the clock ports
# write_timing_model adds the clock port's driver delay to every arc, which would make the model's
# hold look about 25 ps better than the block is.
set_drive 0 [get_ports {clk reg_clk}]
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
