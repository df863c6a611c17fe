# Placed database with one south pin out of order
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Move c0_clamp[0] one track east of c0_clamp[1]
set box [[lindex [[$block findBTerm {c0_clamp[1]}] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits] + 0.048}]
place_pin -pin_name {c0_clamp[0]} -layer M5 -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary

file mkdir $build_dir/cases
write_db $build_dir/cases/moved_pin.odb
