# Placed database with one spare island removed
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Collect the cells of island 8 in the lower row
set island {}
foreach inst [$block getInsts] {
  if {[string match spare_8_0_* [$inst getName]]} {
    lappend island $inst
  }
}
if {![llength $island]} {
  error "no cell of island spare_8_0 in the database"
}

# Release the ties and remove the cells
foreach inst $island {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $island {
  odb::dbInst_destroy $inst
}
puts "case: [llength $island] cells of spare_8_0 removed"

file mkdir $build_dir/cases
write_db $build_dir/cases/island_missing.odb
