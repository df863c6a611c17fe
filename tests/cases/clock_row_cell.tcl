# Placed database with one logic cell on a clock row
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Find the first clock row in the macro band
source [file join [file dirname [info script]] clock_row.tcl]
set clock_row [first_clock_row $block]

# Move an inverter to the middle of the row
foreach inst [$block getInsts] {
  if {[string match INVx1* [[$inst getMaster] getName]]} break
}
set box [$clock_row getBBox]
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 / 54 * 54}] [$box yMin]
puts "case: [$inst getName] moved onto [$clock_row getName]"

file mkdir $build_dir/cases
write_db $build_dir/cases/clock_row_cell.odb
