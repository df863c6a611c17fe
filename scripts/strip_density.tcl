# Cell density and hold buffers along the south edge
# Run as: ODB=database openroad -exit scripts/strip_density.tcl
# Each strip is 40 x 10 um from the core's lower left corner. Density counts every cell but the
# macros, taps and fillers, by its center, as a percent of the strip's area.
if {![info exists ::env(ODB)]} {
  error "set ODB to the database to measure"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set strip_width 40.0
set strip_height 10.0
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($strip_width * $units)))}]
set rows 3

# Sum the cells by strip
array set area {}
array set holds {}
array set hold_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $units}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $units}]
  set row [expr {int($y / $strip_height)}]
  if {$row >= $rows} continue
  set key $row,[expr {int($x / $strip_width)}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  if {[string match hold* [$inst getName]]} {
    set holds($key) [expr {[info exists holds($key)] ? $holds($key) + 1 : 1}]
    set hold_area($key) [expr {[info exists hold_area($key)] ? $hold_area($key) + $cell_area : $cell_area}]
  }
}

# Print three lines a row: density, hold buffers and their share of the strip
for {set row 0} {$row < $rows} {incr row} {
  set density [format "y %3.0f-%3.0f um density %%:" [expr {$row * $strip_height}] [expr {($row + 1) * $strip_height}]]
  set count "                   hold buffers:"
  set share "                 hold buffers %:"
  for {set column 0} {$column < $columns} {incr column} {
    set key $row,$column
    append density [format " %5.1f" [expr {[info exists area($key)] ? 100.0 * $area($key) / ($strip_width * $strip_height) : 0.0}]]
    append count [format " %5d" [expr {[info exists holds($key)] ? $holds($key) : 0}]]
    append share [format " %5.1f" [expr {[info exists hold_area($key)] ? 100.0 * $hold_area($key) / ($strip_width * $strip_height) : 0.0}]]
  }
  puts $density
  puts $count
  puts $share
}
