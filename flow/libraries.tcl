# Timing views for the slow and fast corners
suppress_message STA 1212
define_corners slow fast

foreach {corner process} {slow SS fast FF} {
  foreach tag $vt_tags {
    foreach {group stamp} $cell_groups {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
set_thread_count $threads
