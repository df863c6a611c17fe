# Timing repair on the routed database
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_3_fill.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

set_dont_use $place_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally on the routed placement
# The resizer reports each changed net to the global router and estimates it from its global
# route. Without an incremental session it crashed in GlobalRouter::addDirtyNet, and the guides
# kept in the database no longer matched the pins (RSZ-0074).
global_route -allow_congestion
global_route -start_incremental

# Annotate both corners from the extracted wires
# Under an estimate's source the resizer refused the extracted parasitics (EST-0104), so no
# estimate is made and the source is named as detailed routing.
annotate_extracted $build_dir/5_3_fill.spef
est::set_parasitics_src detailed_routing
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
remove_fillers
set before [net_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by sizing, then hold, in every mode
# Buffering, unbuffering, cloning and pin swaps rebuild nets whose global routes the resizer then
# could not find (RSZ-0074), so setup is repaired by sizing and Vt swaps alone.
foreach mode {func mbist shift} {
  read_constraints $mode
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5
  report_corners $mode eco_repaired
}
read_constraints func

# Legalize new and resized cells, leaving the others in place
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
# The detailed router keeps a routed net's wires, so such a net would stay open at the changed pins.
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

# Route the changed nets globally
# The detailed route is left to a session of its own. In this one, with the extracted parasitics
# and the resizer loaded, the router grew past 46 GB at a fifth of its first round.
global_route -end_incremental -allow_congestion
write_db $build_dir/5_4_repaired.odb
