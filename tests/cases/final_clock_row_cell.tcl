# Final database with one logic buffer on a clock row
# Sourced by the floorplan check on the database in memory, with block set.

# Find the first clock row in the macro band
source [file join [file dirname [info script]] clock_row.tcl]
set clock_row [first_clock_row $block]

# Pick a buffer that drives no clock net
# A buffer, rather than any logic cell, shows that the row admits the macro clock driver only.
set moved ""
foreach inst [$block getInsts] {
  if {![string match BUFx2_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no signal buffer found"
}

# Move it to the middle of the row
set box [$clock_row getBBox]
$moved setLocation [expr {([$box xMin] + [$box xMax]) / 2 / 54 * 54}] [$box yMin]
puts "case: [$moved getName] moved onto [$clock_row getName]"
