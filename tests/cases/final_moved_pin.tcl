# Final database with one south pin out of order
# Sourced by the floorplan check on the database in memory, with block set.

# Move c0_clamp[0] one track east of c0_clamp[1]
set box [[lindex [[$block findBTerm {c0_clamp[1]}] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits] + 0.048}]
place_pin -pin_name {c0_clamp[0]} -layer M5 -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary
puts "case: c0_clamp\[0\] moved to x = $x um"
