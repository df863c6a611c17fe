# Placed database with one spare island moved 10 um east
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Shift every cell of island 5 in the upper row
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_5_1_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 10 * [$block getDefUnits]}] $y
  $inst setPlacementStatus FIRM
  incr moved
}
if {$moved == 0} {
  error "no cell of island spare_5_1 in the database"
}
puts "case: $moved cells of spare_5_1 moved 10 um east"

file mkdir $build_dir/cases
write_db $build_dir/cases/island_moved.odb
