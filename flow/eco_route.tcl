# Detailed route of the repaired nets, antennas and fill
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_4_repaired.odb
set_thread_count $threads

if {![grt::have_routes]} {
  error "the repaired database holds no global routes"
}

# Route the nets whose wires the repair took off
# The router keeps every other net's wires and rips them up only where a marker needs it.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 25 -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break antenna rules and the kit has no diode cell"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Fill the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build_dir/5_5_eco.odb
report_design_area
