# Final database, views and GDS
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_5_repaired.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

# Write the views before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build_dir/6_final.v

# Write the abstract with the pin order
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef

# Stream the GDS with the kit's layer map and cell layouts
# The technology file is written here with absolute LEF paths, because KLayout reads a .lyt's
# relative paths from the DEF's folder and silently drops the vias when they miss.
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $lef_dir/$macro.lef
}
set tech_file [file normalize $build_dir/klayout.lyt]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $tech_file --lef-files {*}[lmap file $lef_files {file normalize $file}] \
  --reference-dir [file normalize $build_dir]
set cell_layouts {}
foreach tag $vt_tags {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build_dir/6_final.def] \
  -rd in_files=[join $cell_layouts] -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $build_dir/6_final.gds] -rd tech_file=$tech_file \
  -r $::env(FLOW_HOME)/util/def2stream.py > $report_dir/stream.log 2>@1
puts "final: GDS written, [file size $build_dir/6_final.gds] bytes"

# Time every mode on extracted parasitics
annotate_extracted $build_dir/6_final.spef
set ::clock_tree_built 1
foreach mode {mbist shift func} {
  read_constraints $mode
  check_constraints $mode
  report_corners $mode final
  write_sdc -no_timestamp $build_dir/views/${design}_$mode.sdc
}
report_parasitic_annotation
report_clock_tree final
report_design_area
