# Abstract and netlists for hand-off
source [file dirname [info script]]/settings.tcl
read_db $build_dir/6_final.odb
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Write the abstract with the placed pins
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Write the netlist without and with the physical cells
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
puts "handoff: wrote $design.lef, $design.v and ${design}_physical.v"
