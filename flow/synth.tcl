# Synthesis
yosys -import
source [file dirname [info script]]/settings.tcl

set sources $::env(SOURCES)
set netlist $build_dir/1_synth.v

# Read cell views as black boxes
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    read_liberty -lib -overwrite [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${stamp}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty -lib -overwrite $lib_dir/$macro.lib
}

# Elaborate
read_slang --top $design --keep-hierarchy --ignore-assertions --threads $threads {*}$sources
hierarchy -check -top $design

# Keep the units, flatten what lies below them
set units {ifs_core_port ifs_datapath ifs_save_store ifs_pattern_engine ifs_mbist ifs_sequencer ifs_reg_bridge ifs_regs}
foreach module [split [string trim [tee -q -s result.string select -list ifs_*]] "\n"] {
  if {[lindex [split $module "\$"] 0] in $units} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Run the generic steps with equal registers kept apart
# Merged registers would leave one BIST station or pipeline flop serving macros across the die,
# and the select registers that the constraints name would vanish.
hierarchy -check -top $design
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
opt -purge -keepdc
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map registers to the base Vt
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -keepdc

# Map logic, LVT first
setundef -zero
set abc_libs {}
foreach tag $vt_tags {
  foreach {group stamp} [lrange $cell_groups 0 7] {
    lappend abc_libs -liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${stamp}.lib.gz]
  }
}
set constraints $build_dir/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell $buffer_cell"
puts $out "set_load 3.898"
close $out
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# Count cells by unit
tee -o $report_dir/synth_units.txt stat -liberty $seq_lib {*}[lrange $abc_libs 0 end]

# Flatten and write
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$abc_libs -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
