# Repair on the global routes
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_1_grt.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
foreach {layer values} $grt_layer_rc {
  lassign $values resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -clock -layers [list $min_clock_layer $max_signal_layer]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
estimate_parasitics -global_routing
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode grt_before_repair
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/grt_repair_electrical_before.rpt

# Repair inside one incremental route
# Outside it, every repair buffer started a route of the whole grid (a slew repair had not left
# its first net after 25 minutes). Inside it, the repairs see the routes' parasitics, new and
# changed nets are routed once at the end, and the whole stage takes a few minutes. Detours near
# the south pin edge had left 560 pins over the slew limit on the routes, the worst a fill bus
# bit with 79 fF of wire in a 122 um box.
global_route -start_incremental
repair_design -slew_margin $grt_route_slew_margin_pct -cap_margin $grt_cap_margin_pct
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_passes 10000
read_constraints mbist
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_passes 10000
foreach mode {func mbist shift} {
  read_constraints $mode
  repair_timing -hold -hold_margin $grt_route_hold_margin_ps -max_buffer_percent 10
}
read_constraints func
repair_design -slew_margin $grt_route_slew_margin_pct -cap_margin $grt_cap_margin_pct
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode grt_repaired
}
report_clock_tree grt_repaired
report_check_types -max_slew -max_capacitance -violators > $report_dir/grt_repair_electrical.rpt

global_connect
write_db $build_dir/5_1_grt_repair.odb
report_design_area
