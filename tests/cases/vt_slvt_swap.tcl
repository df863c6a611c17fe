# Logic cells swapped to SLVT
# Cells move to their SLVT twins in database order until SLVT holds 36% of the cells that the
# Vt-mix check counts, one point over the limit.

# Count the logic cells and those in SLVT already
set block [ord::get_db_block]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} continue
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Swap until the share is reached
set target [expr {int(ceil(0.36 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $target} break
  if {![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
  incr swapped
}
puts "case: $swapped cells swapped to SLVT, $slvt of [llength $logic] now SLVT"
