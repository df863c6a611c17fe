# Power grid
source [file dirname [info script]]/settings.tcl
read_db $build_dir/2_2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and the M9 mesh over the whole core
# Rails reach M9 through via stacks of two cuts, so that few signal tracks on M3 to M8 are lost.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# Tie each macro's M4 supply lines to M8 straps over it, and those to the M9 mesh
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid macros -layers {M4 M8} -max_columns 2 -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch

pdngen

# Fail on any supply pin left open
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/2_3_grid.odb
