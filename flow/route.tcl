# Detailed route, antennas and fill
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_1_grt_repair.odb
set_thread_count $threads

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Route on the global guides, keeping M8 and M9 for the power mesh
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set drc_report $report_dir/route_drc.rpt
# The rounds are capped, since the first trial needed 24 minutes for the first round alone.
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter 25 -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules and its library has no diode, so a violation
# here can only come from a changed LEF, and there is nothing to repair it with.
set antenna_violations [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break antenna rules and the kit has no diode cell"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $build_dir/5_2_route.odb

# Fill the rows with plain filler cells of every threshold flavour
# Decap cells put in after routing can break M1 spacing to the wires, so only fillers are used.
# The placer needs a filler of each flavour beside cells of that flavour (DPL-0050).
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build_dir/5_3_fill.odb
report_design_area
