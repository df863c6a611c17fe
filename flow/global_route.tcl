# Global route
source [file dirname [info script]]/settings.tcl
read_db $build_dir/4_3_post_cts.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

set_dont_use $place_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 carries only pins and rails, and M8 and M9 are left to the power mesh.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
pin_access

# Stop on overflow, with the congestion map kept for the viewer
set congestion_report $report_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/5_1_grt-failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
report_corners func routed
report_clock_tree routed

# Repair setup on routed parasitics, rerouting only the nets that change
# Hold is not repaired here: each hold buffer made the incremental router rebuild its whole grid
# (Graph2D::rebuildUsedGrids under RepairHold::makeHoldDelay), and 3,118 endpoints had not
# finished after 15 minutes.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# Fail on a supply pin left open
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grt_grid_$net.rpt
}

write_db $build_dir/5_1_grt.odb
report_corners func grt
report_design_area
