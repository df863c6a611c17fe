# Cell masters of a database by kind
read_db $::env(VT_DATABASE)

# Apply the test case
if {$::env(VT_CASE) ne ""} {
  source $::env(VT_CASE)
}

# Count the instances of each master
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# Sort each master into macro, logic or physical-only
# A master with no signal pin (tap, filler, decap) is physical-only. Tie cells have an output and count as logic.
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set kind physical
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set kind logic
        break
      }
    }
  }
  puts "MASTER $name $count $kind"
}
puts "MASTERS done"
