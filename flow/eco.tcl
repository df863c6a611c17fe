# Timing repair on the routed database
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_3_fill.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer

# Extract the routed wires and annotate both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
set ::clock_tree_built 1
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode eco_before
}

# Record every net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup and hold in func, then in memory BIST
# The repair works on the extracted parasitics. Incremental global routing is not used, since
# the database's guides no longer match the routed wires and the resizer stopped on them (RSZ-0074).
remove_fillers
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10
read_constraints mbist
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10
read_constraints func

# Legalize the new and resized cells, leaving the others where they are
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
# The router keeps a routed net's wires, so such a net would stay open at the changed pins.
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Route the unwired nets globally, then in detail
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -verbose

set_thread_count $threads
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the repair"
}
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build_dir/5_4_eco.odb
report_design_area
