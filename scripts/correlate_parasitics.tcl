# Parasitic correlation session

# Read the timed run's own settings, from its checkout
source flow/settings.tcl
set source $::env(CORRELATION_SOURCE)
set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

# Load the global-route estimate or the extracted wires
if {$source eq "estimate"} {
  read_db $build_dir/5_1_grt.odb
  source flow/libraries.tcl
  source flow/timing.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(CORRELATION_RC)] && $::env(CORRELATION_RC) ne ""} {
    puts "correlation: layer values from $::env(CORRELATION_RC)"
    source $::env(CORRELATION_RC)
  }
  if {![grt::have_routes]} {
    error "$build_dir/5_1_grt.odb holds no global routes"
  }
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
  set length_option -global_route
} elseif {$source eq "extracted"} {
  read_db $build_dir/6_final.odb
  source flow/libraries.tcl
  source flow/timing.tcl
  set spef_dir $::env(CORRELATION_SPEF_DIR)
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $spef_dir/$name.spef
  }
  set length_option -detailed_route
} else {
  error "CORRELATION_SOURCE must be estimate or extracted, not $source"
}
set ::clock_tree_built 1
puts "correlation: $source parasitics loaded"

# Count the cells other than fillers and taps, to show that both databases hold one netlist
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  incr cells
}
puts "correlation: $source netlist has $cells cells besides fillers and taps"

# Record the wire length of every routed signal and clock net by layer
set names {}
set clocks [open $out_dir/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend names [$net getName]
  if {[$net getSigType] eq "CLOCK"} {
    puts $clocks [$net getName]
  }
}
close $clocks
report_wire_length -net $names $length_option -file $out_dir/wire_length.csv -verbose
puts "correlation: wire length of [llength $names] nets written"

# Report the worst paths of each check, and the paths that the other source found
# Each mode is read once. Reading func a second time and then shift in one session gave the
# por_n bypass a 2,000 ps input delay, which a fresh session does not have.
set fields {fanout capacitance slew input_pin net}
set checks {shift {shift_setup {max slow}} func {func_setup {max slow} func_hold {min fast}}}
set count $::env(CORRELATION_COUNT)
foreach {mode mode_checks} $checks {
  read_constraints $mode
  foreach {check setting} $mode_checks {
    lassign $setting side scene
    report_checks -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields $fields -digits 2 > $out_dir/worst_$check.rpt
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    puts [format "correlation: %s %s worst slack %.2f ps" $source $check $worst]

    set retime $out_dir/retime_$check.tcl
    if {[file exists $retime]} {
      set report $out_dir/retimed_$check.rpt
      close [open $report w]
      source $retime
      puts "correlation: $check paths of the other source retimed"
    }
  }
}
