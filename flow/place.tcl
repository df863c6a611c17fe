# Repair and detailed placement
source [file dirname [info script]]/settings.tcl
read_db $build_dir/3_1_global.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl

read_constraints func
check_constraints func
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
report_mode func design

# Repair setup at the slow corner with both corners loaded
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000
report_mode func repaired

# Legalize with a site free on each side of every cell
# Detailed routing of the first layout broke spacing on M2 and M3 among the densest cells. A
# global density of 50% instead stretched the datapath's wires and left 3,484 overflows at the
# center after eight rip-up rounds, so the density stays at 62% and only the legalizer pads.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints func

# Fail on a supply pin left open
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# Report the functional mode at the slow corner
report_mode func placed
report_paths func
write_db $build_dir/3_place.odb
