# Power grid
source [file dirname [info script]]/settings.tcl
read_db $build_dir/2_2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and the M9 straps over the whole core
# Rails reach M9 through via stacks of two cuts, so that few signal tracks on M3 to M8 are lost.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
# Space the rail cuts 0.54 um apart
# The default fills each rail pair with cuts at the minimum pitch, 3.3 million in all, and the
# detailed router held them in every worker: without them it needed a third less memory.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch [list $rail_cut_pitch $rail_cut_pitch]
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# Find the macro band
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_bottom Inf
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set clock_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $band_bottom * $dbu || [$row_box yMin] >= $band_top * $dbu} continue
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] &&
        [$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
      error "row [$row getName] overlaps macro [$inst getName]"
    }
  }
  lappend clock_rows $row
}
puts [format "grid: macro band from %.3f to %.3f um, %d clock rows in its channels" $band_bottom $band_top \
  [llength $clock_rows]]

# Join the M9 straps across the macro band with M8 straps
# Only the band gets M8 straps, because it has no rows: a rail's via stack to M9 would short to an
# M8 strap of the other supply passing over it. Without them, each M9 strap that no bump pad
# feeds carries the macros' current down to the rows.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_pairs [expr {int(($band_top - $band_bottom - $m8_pitch / 2 - $m8_width) / $m8_pitch) + 1}]
define_pdn_grid -name band -voltage_domains CORE
add_pdn_stripe -grid band -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$band_bottom - $core_bottom + $m8_width / 2}] \
  -number_of_straps $m8_pairs -extend_to_boundary
add_pdn_connect -grid band -layers {M8 M9} -cut_pitch $cut_pitch

# Tie each macro's M4 supply lines to the M8 straps over it
# Each stack keeps a single V5 cut, the only M5 to M6 via that the kit's rules give for wires this
# narrow, so the other levels get several cuts to bring a stack down to about 16 ohm.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M8} -max_columns $macro_stack_columns -cut_pitch $cut_pitch

pdngen

# Fail on an M8 strap over a clock row
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom * $dbu} continue
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8" || [$shape getDY] < $m8_width * $dbu} continue
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
            [$shape yMax] > [$box yMin] - 80 && [$shape yMin] < [$box yMax] + 80} {
          error "M8 strap of $net over row [$row getName]"
        }
      }
    }
  }
}


# Fail on any supply pin left open
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/2_3_grid.odb
