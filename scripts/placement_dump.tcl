# Placement dump for the layout picture
# Usage: DATABASE=... DUMP=... openroad -exit scripts/placement_dump.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dump [open $::env(DUMP) w]

# Write the die, then one line an instance
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [[$inst getMaster] getType]
  puts $dump "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump
