# Constraints of one mode for hand-off
source [file dirname [info script]]/settings.tcl
set mode $::env(MODE)
read_db $build_dir/6_final.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl

# Read one mode only
# The port budgets refer to the register nearest the mean clock arrival, found on the extracted wires.
# Each mode gets a session of its own, because a second read_sdc adds to the first.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $mode
check_constraints $mode

file mkdir $build_dir/handoff
write_sdc -no_timestamp $build_dir/handoff/${design}_$mode.sdc
puts "handoff: wrote ${design}_$mode.sdc"
