# ECO 1 logic synthesis
yosys -import
source [file dirname [info script]]/settings.tcl

# Map with every flavour, as synthesis does, and without its buffering and sizing steps
# The ECO script places each cell in its LVT twin. With the four LVT libraries alone, this ABC
# build's newer mapper (&nf) stopped on a segmentation fault and its gate mapper returned logic
# that the proof below found wrong.
set libs {}
foreach tag $vt_tags {
  foreach {group stamp} [lrange $cell_groups 0 7] {
    set lib [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${stamp}.lib.gz]
    read_liberty -lib -overwrite $lib
    lappend libs -liberty $lib
  }
}
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# Map the logic, unless a case only proves the mapped logic against another source
if {![info exists ::env(ECO_PROVE_AGAINST)]} {
  read_verilog $::env(ECO_LOGIC)
  synth -top eco1_logic -flatten
  set constraints $build_dir/eco1_abc.constr
  set out [open $constraints w]
  puts $out "set_driving_cell $buffer_cell"
  puts $out "set_load 3.898"
  close $out
  abc -script {+&get,-n;&st;&dch;&nf;&put} {*}$libs {*}$dont_use -constr $constraints -D $synth_period_ps
  opt_clean -purge
  tee -o $build_dir/eco1_logic_stat.txt stat {*}$libs
  check -assert -mapped
  write_json $build_dir/eco1_logic.json
  write_verilog -noattr $build_dir/eco1_logic.v
}

# Prove the mapped logic against its source, with the cells' functions from the libraries
design -reset
foreach tag $vt_tags {
  foreach {group stamp} [lrange $cell_groups 0 7] {
    read_liberty -ignore_miss_func [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${stamp}.lib.gz]
  }
}
read_verilog $build_dir/eco1_logic.v
yosys rename eco1_logic mapped
read_verilog [expr {[info exists ::env(ECO_PROVE_AGAINST)] ? $::env(ECO_PROVE_AGAINST) : $::env(ECO_LOGIC)}]
miter -equiv -flatten -make_outputs eco1_logic mapped miter
hierarchy -top miter
sat -verify -prove trigger 0 miter
