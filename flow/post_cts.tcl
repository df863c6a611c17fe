# Scan enable tree and hold repair in memory BIST
source [file dirname [info script]]/settings.tcl
read_db $build_dir/4_cts.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layers [list $min_clock_layer $max_signal_layer]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func

# Buffer the test controls
# Both ports are held by case analysis in every mode, so buffer_ports and repair_design passed
# them over, and scan_en reached its 14,762 loads straight from the pin. The case analysis is
# lifted for the repair and restored by reading the constraints again. The fanout limit sits
# above the largest data net (141 loads): at 32, repair_design also split 250 datapath nets and
# cost mbist 285 ps of setup.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls

# Buffer the BIST select registers too
# Their outputs are held by case analysis as well, and each drove its 135 to 142 mux inputs from
# an SDFHx1 with 3 ns of slew on the routed layout.
set select_outputs [get_pins -of_objects [get_cells *sel_q*] -filter "direction == output"]
puts "post_cts: [llength $select_outputs] select register outputs"
unset_case_analysis $select_outputs
buffer_ports -inputs -buffer_cell $buffer_cell
set_max_fanout 150 [current_design]
repair_design
detailed_placement
estimate_parasitics -placement
set block [ord::get_db_block]
foreach name {scan_en scan_mode} {
  puts "post_cts: $name drives [llength [[$block findNet $name] getITerms]] pins"
}
report_corners func post_cts_design

# Repair hold in memory BIST
# With the BIST select held at 1, the stations drive the macro inputs, and those paths had no
# hold repair in func. repair_timing keeps mbist setup as it is.
set ::clock_tree_built 1
read_constraints mbist
check_constraints mbist
report_corners mbist post_cts_before
set hold_margin_ps 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $build_dir/4_3_post_cts.odb
report_corners mbist post_cts
